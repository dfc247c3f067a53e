.. Written by scripts/dac_paths_table.py; do not edit. Command:
.. python3 scripts/dac_paths_table.py --title 'DAC paths in the hold repair's session and at sign-off' --view 'release 1.4 (run 33)=build/dac_view/release_1_4/repair_view.tsv,/var/cache/run33/main/build/signoff/thp_top,/var/cache/run33/main/build/signoff/thp_top_1g2' --view 'attempt 1 (run 34)=build/dac_view/attempt_1/repair_view.tsv,/var/cache/dacrec/first' --view 'attempt 2 (run 34)=build/dac_view/attempt_2/repair_view.tsv' --view 'release 1.7 (run 36)=build/dac_view/release_1_7/repair_view.tsv,/var/cache/run36/main/build/signoff/thp_top,/var/cache/run36/main/build/signoff/thp_top_1g2' --out runs/dac_paths.rst

DAC paths in the hold repair's session and at sign-off
======================================================

====================  ===============  ========  ==============  =============  ================  =================  ===============================  ===============  ========================================
Layout                Repair FF worst  Under 10  Buffers before  Buffers after  Sign-off FF func  Sign-off FF shift  dac_sample hold FF func / shift  Stitches out FF  Setup SS port / data (1.0 GHz; 0.833 ns)
====================  ===============  ========  ==============  =============  ================  =================  ===============================  ===============  ========================================
release 1.4 (run 33)  13.8             0         0               125            51.0              51.0               37.2 / 37.2                      14.6             305.6 / 418.7; 138.6 / 251.7
attempt 1 (run 34)    4.7              44        1               46             26.6              26.6               38.0 / 38.0                      14.8             309.1 / 364.7
attempt 2 (run 34)    7.4              1         0               1              not kept          not kept           not kept                         not kept         not kept
release 1.7 (run 36)  19.7             0         0               0              20.5              20.5               36.3 / 36.3                      14.8             311.2 / 373.9; 144.2 / 206.9
====================  ===============  ========  ==============  =============  ================  =================  ===============================  ===============  ========================================

===  ===================================  =====  =======  =============  =====  =================================  =====  =======  =============  =====  =================================  =====  =======  =============  =====  ===================================  =====  =======  =============  =====
Bit  release 1.4 (run 33): repair before  after  buffers  sign-off func  shift  attempt 1 (run 34): repair before  after  buffers  sign-off func  shift  attempt 2 (run 34): repair before  after  buffers  sign-off func  shift  release 1.7 (run 36): repair before  after  buffers  sign-off func  shift
===  ===================================  =====  =======  =============  =====  =================================  =====  =======  =============  =====  =================================  =====  =======  =============  =====  ===================================  =====  =======  =============  =====
0    26.0                                 45.0   2        55.5           55.5   8.2                                17.8   1        34.4           34.4   18.3                               18.3   0        -              -      25.5                                 25.5   0        26.1           26.1
1    25.0                                 44.1   2        57.0           57.0   6.7                                16.3   1        33.0           33.0   17.4                               17.4   0        -              -      24.1                                 24.1   0        24.8           24.8
2    23.6                                 42.7   2        55.7           55.7   5.0                                14.6   1        31.4           31.4   15.9                               15.9   0        -              -      22.4                                 22.4   0        23.1           23.1
3    24.3                                 43.5   2        56.3           56.3   6.3                                15.9   1        32.7           32.7   16.6                               16.6   0        -              -      23.6                                 23.6   0        24.2           24.2
4    23.8                                 43.0   2        53.5           53.5   5.3                                14.9   1        31.8           31.8   16.3                               16.3   0        -              -      22.7                                 22.7   0        23.5           23.5
5    22.8                                 42.1   2        52.9           52.9   4.7                                14.0   1        31.0           31.0   15.7                               15.7   0        -              -      22.3                                 22.3   0        22.9           22.9
6    26.2                                 45.4   2        55.9           55.9   7.9                                17.5   1        34.3           34.3   19.0                               19.0   0        -              -      25.3                                 25.3   0        26.0           26.0
7    23.3                                 42.6   2        52.8           52.8   4.9                                14.4   1        31.4           31.4   16.1                               16.1   0        -              -      22.4                                 22.4   0        23.1           23.1
8    23.9                                 43.0   2        53.9           53.9   6.2                                15.8   1        32.4           32.4   12.1                               12.1   0        -              -      23.5                                 23.5   0        24.0           24.0
9    23.4                                 42.5   2        53.1           53.1   5.8                                15.4   1        31.8           31.8   12.0                               12.0   0        -              -      23.0                                 23.0   0        23.5           23.5
10   23.3                                 42.6   2        53.3           53.3   6.0                                15.8   1        32.3           32.3   12.1                               12.1   0        -              -      23.3                                 23.3   0        23.8           23.8
11   23.9                                 43.1   2        53.8           53.8   6.5                                16.0   1        32.5           32.5   12.3                               12.3   0        -              -      23.7                                 23.7   0        24.3           24.3
12   25.7                                 44.7   2        55.4           55.4   7.9                                17.5   1        34.1           34.1   17.7                               17.7   0        -              -      25.1                                 25.1   0        25.8           25.8
13   23.8                                 43.0   2        54.1           54.1   6.3                                15.7   1        32.5           32.5   16.0                               16.0   0        -              -      23.5                                 23.5   0        24.4           24.4
14   23.7                                 42.9   2        53.5           53.5   6.8                                16.4   1        32.9           32.9   16.4                               16.4   0        -              -      23.9                                 23.9   0        24.5           24.5
15   27.5                                 41.2   1        51.5           51.5   9.7                                19.3   1        35.9           35.9   19.7                               19.7   0        -              -      26.9                                 26.9   0        27.6           27.6
16   19.9                                 43.2   2        54.9           54.9   8.4                                18.0   1        34.1           34.1   12.8                               12.8   0        -              -      25.1                                 25.1   0        26.0           26.0
17   19.5                                 43.0   2        55.0           55.1   8.5                                18.0   1        34.5           34.5   12.9                               12.9   0        -              -      25.2                                 25.2   0        26.1           26.1
18   18.9                                 42.7   2        54.9           55.0   8.4                                18.4   1        34.5           34.5   13.0                               13.0   0        -              -      25.1                                 25.1   0        26.3           26.3
19   21.9                                 41.2   2        51.6           51.7   9.3                                18.7   1        35.4           35.4   13.9                               13.9   0        -              -      26.2                                 26.2   0        27.3           27.3
20   19.7                                 43.3   2        53.8           53.9   6.8                                16.2   1        32.7           32.7   11.4                               11.4   0        -              -      23.6                                 23.6   0        24.6           24.6
21   26.7                                 45.7   2        58.0           58.0   16.8                               16.8   0        32.8           32.8   21.4                               21.4   0        -              -      33.4                                 33.4   0        34.2           34.2
22   23.8                                 43.1   2        54.8           54.9   12.5                               12.5   0        29.1           29.1   17.2                               17.2   0        -              -      29.3                                 29.3   0        30.4           30.4
23   13.8                                 42.6   3        54.3           54.3   12.5                               12.5   1        28.6           28.6   7.4                                17.0   1        -              -      19.7                                 19.7   0        20.5           20.5
24   19.1                                 42.7   2        54.5           54.6   8.6                                18.4   1        34.7           34.7   13.3                               13.3   0        -              -      25.3                                 25.3   0        26.3           26.3
25   19.1                                 42.7   2        54.5           54.6   7.9                                17.6   1        34.4           34.4   13.1                               13.1   0        -              -      24.8                                 24.8   0        26.0           26.0
26   20.1                                 43.6   2        55.1           55.1   8.2                                17.8   1        34.4           34.4   13.3                               13.3   0        -              -      25.1                                 25.1   0        26.3           26.3
27   18.6                                 42.0   2        53.9           54.0   7.5                                17.0   1        33.5           33.5   12.5                               12.5   0        -              -      24.3                                 24.3   0        25.4           25.4
28   18.9                                 42.6   2        54.3           54.3   7.1                                16.7   1        33.5           33.5   12.6                               12.6   0        -              -      24.1                                 24.1   0        25.3           25.3
29   18.9                                 42.2   2        54.0           54.0   7.1                                16.7   1        33.4           33.4   12.6                               12.6   0        -              -      24.2                                 24.2   0        25.3           25.3
30   19.0                                 42.3   2        54.3           54.3   17.4                               17.4   0        34.0           34.0   22.8                               22.8   0        -              -      34.3                                 34.3   0        35.5           35.5
31   18.2                                 41.4   2        53.2           53.2   6.9                                16.5   1        33.3           33.3   12.2                               12.2   0        -              -      23.8                                 23.8   0        25.0           25.0
32   21.5                                 44.7   2        55.0           55.0   8.8                                18.5   1        34.7           34.7   12.5                               12.5   0        -              -      26.0                                 26.0   0        26.4           26.4
33   22.2                                 41.4   2        52.0           52.0   8.2                                17.7   1        34.6           34.6   12.0                               12.0   0        -              -      25.5                                 25.5   0        26.6           26.6
34   22.9                                 42.2   2        52.8           52.8   9.8                                19.4   1        36.3           36.3   14.1                               14.1   0        -              -      27.0                                 27.0   0        28.1           28.1
35   21.1                                 44.5   2        55.0           55.0   7.8                                17.3   1        34.3           34.3   12.4                               12.4   0        -              -      24.9                                 24.9   0        26.1           26.1
36   19.8                                 43.4   2        53.9           53.9   7.4                                17.2   1        33.9           33.9   11.4                               11.4   0        -              -      24.6                                 24.6   0        25.7           25.7
37   22.7                                 41.9   2        52.3           52.3   10.4                               10.4   0        27.0           27.0   14.5                               14.5   0        -              -      27.6                                 27.6   0        28.5           28.5
38   26.8                                 45.7   2        56.0           56.0   14.2                               14.2   0        30.8           30.8   18.0                               18.0   0        -              -      31.3                                 31.3   0        32.1           32.1
39   22.0                                 41.2   2        51.6           51.6   9.2                                18.6   1        34.9           34.9   12.7                               12.7   0        -              -      26.4                                 26.4   0        26.9           26.9
40   24.4                                 43.4   2        54.0           54.1   10.9                               10.9   0        27.8           27.8   15.5                               15.5   0        -              -      28.1                                 28.1   0        29.2           29.2
41   24.2                                 43.2   2        53.7           53.7   12.5                               12.5   0        28.4           28.4   15.0                               15.0   0        -              -      28.5                                 28.5   0        29.7           29.7
42   23.6                                 42.6   2        53.0           53.0   9.3                                18.7   1        35.8           35.8   14.0                               14.0   0        -              -      26.6                                 26.6   0        27.7           27.7
43   24.6                                 43.6   2        53.8           53.9   13.4                               13.4   0        29.8           29.8   16.1                               16.1   0        -              -      29.6                                 29.6   0        30.8           30.8
44   26.8                                 40.4   1        51.0           51.0   13.6                               13.6   0        30.2           30.2   18.2                               18.2   0        -              -      30.7                                 30.7   0        31.6           31.6
45   24.5                                 43.8   2        54.5           54.5   12.8                               12.8   0        29.1           29.1   15.4                               15.4   0        -              -      28.7                                 28.7   0        30.4           30.4
46   31.4                                 40.9   1        51.7           51.7   18.1                               18.1   0        35.0           35.0   22.6                               22.6   0        -              -      35.3                                 35.3   0        36.5           36.5
47   23.3                                 42.3   2        52.9           52.9   11.7                               11.7   0        27.8           27.8   14.2                               14.2   0        -              -      27.7                                 27.7   0        28.9           28.9
48   22.7                                 41.7   2        52.1           52.1   10.3                               10.3   0        26.8           26.8   13.7                               13.7   0        -              -      27.5                                 27.5   0        28.3           28.3
49   23.3                                 42.5   2        53.2           53.2   9.9                                19.8   1        35.9           35.9   13.3                               13.3   0        -              -      27.0                                 27.0   0        27.7           27.7
50   23.3                                 42.3   2        52.7           52.7   10.4                               10.4   0        26.6           26.6   13.8                               13.8   0        -              -      27.5                                 27.5   0        28.0           28.0
51   25.6                                 45.0   2        55.2           55.2   12.4                               12.4   0        28.8           28.8   15.8                               15.8   0        -              -      29.6                                 29.6   0        30.3           30.3
52   23.8                                 43.2   2        53.8           53.8   13.3                               13.3   0        29.1           29.1   15.6                               15.6   0        -              -      29.6                                 29.6   0        30.5           30.5
53   23.6                                 42.9   2        53.3           53.3   10.0                               19.8   1        36.4           36.4   13.6                               13.6   0        -              -      27.4                                 27.4   0        28.1           28.1
54   23.2                                 42.3   2        52.7           52.7   9.9                                19.5   1        35.9           35.9   13.6                               13.6   0        -              -      27.2                                 27.2   0        28.0           28.0
55   35.9                                 45.3   1        56.4           56.5   24.0                               24.0   0        40.5           40.5   27.6                               27.6   0        -              -      41.3                                 41.3   0        41.9           41.9
56   21.5                                 40.7   2        51.8           51.8   10.4                               10.4   0        27.0           27.0   13.5                               13.5   0        -              -      27.6                                 27.6   0        28.5           28.5
57   22.0                                 41.0   2        51.7           51.8   9.3                                19.0   1        35.6           35.6   12.5                               12.5   0        -              -      26.5                                 26.5   0        27.6           27.6
58   22.4                                 42.2   2        52.7           52.7   9.1                                18.5   1        35.1           35.1   12.8                               12.8   0        -              -      26.4                                 26.4   0        27.3           27.3
59   21.6                                 40.6   2        51.9           52.0   9.3                                18.9   1        35.5           35.5   12.9                               12.9   0        -              -      26.6                                 26.6   0        27.5           27.5
60   21.3                                 44.7   2        55.8           55.9   8.7                                18.2   1        35.1           35.1   12.4                               12.4   0        -              -      25.8                                 25.8   0        27.0           27.0
61   20.2                                 43.4   2        54.6           54.7   8.1                                17.8   1        34.7           34.7   11.3                               11.3   0        -              -      25.3                                 25.3   0        26.5           26.5
62   21.3                                 44.4   2        55.2           55.3   8.4                                18.0   1        34.3           34.3   11.4                               11.4   0        -              -      25.7                                 25.7   0        26.2           26.2
63   21.7                                 40.7   2        51.7           51.8   9.1                                18.7   1        35.4           35.4   12.5                               12.5   0        -              -      26.5                                 26.5   0        27.3           27.3
===  ===================================  =====  =======  =============  =====  =================================  =====  =======  =============  =====  =================================  =====  =======  =============  =====  ===================================  =====  =======  =============  =====
