#!/usr/bin/env python3
# =============================================================================
# design_files.py  RTL files listed by a design description
# =============================================================================

import json
import sys

try:
    with open(sys.argv[1]) as description:
        print(" ".join(json.load(description)["files"]))
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"design_files.py: {sys.argv[1]}: {error}")
