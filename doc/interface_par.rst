.. ===========================================================================
.. interface_par.rst -- the parity-protected derivative Naranjilla-THP-P
.. ===========================================================================

==============================================
Naranjilla-THP-P interface specification
==============================================

1. Design
=========

Naranjilla-THP-P is a derivative of Naranjilla-THP for safety-related
systems. The pattern tables are the only state of the design held in SRAM,
and in the derivative every table word carries two parity bits, so that a
corrupted word, a word written to or read from the wrong address and a read
of the wrong bank are detected and reported instead of silently bending the
precoded samples.

The derivative has every function, port, message, register, pipeline stage
and figure of the base design, as the Naranjilla-THP interface
specification states them, with the additions of this document. Its
samples equal the base's for any table contents and any use of the new
controls: the latency stays 10 cycles on every port and the throughput one
symbol per cycle on each of the four ports. Where this document is silent,
the base's specification holds.

The derivative is made in two revisions on one set of base layers. Revision
A0 is the derivative as first released, and revision A1 differs from it
only in the value of the ID register and in the error counters
``BAD_OPCODE`` and ``REJECTED_p``, which hold at 0xFFFF instead of wrapping
(section 8). A0 reads the base's ID.

The derivative's top is ``thp_top_par`` and its precoder partition
``thp_precoder_par``. The equalizer partition is the base's ``thp_equalizer``.

2. Table words
==============

Each table bank is one ``fakeram7_256x34`` SRAM, 34 bits wide, so each
precoder holds two of them and the derivative eight. Bank ``m`` (0 or 1) is
the SRAM with macro index ``m``. Bits 31 to 0 of a word are the base's table
word (corrections 0 to 3). The two parity bits of the word ``W`` at table
address ``A`` (8 bits) in bank ``m`` are

.. code-block:: text

   W[32] = ^W[15:0]  ^  ^A[7:0]  ^  m          (corrections 0 and 1)
   W[33] = ^W[31:16] ^  ^A[7:0]  ^  m          (corrections 2 and 3)

where ``^`` is the exclusive OR of all the bits named. Every stored word
thus has even parity over its half, its address and its macro index
together.

The two bits are made in two places:

- The message handler makes ``^W[15:0] ^ ^A`` and ``^W[31:16] ^ ^A`` when a
  TABLE_HI completes a word (section 5.2 of the base's specification), from
  the word and the table address of the message, and sends them with the
  word on the precoder write bus as ``wr_data[33:32]``. A coefficient write
  (PRE_TAP) sends ``wr_data[33:32] = 0``, and the precoder ignores bits 33
  to 10 of a coefficient write.
- Each SRAM wrapper inverts both bits as it writes when its macro index is
  1, and leaves them as they are when it is 0.

3. Check
========

3.1 What is checked
-------------------

A symbol reads the table word at address ``A = {i[n], i[n-1]}`` of the bank
that it uses (section 4.4 of the base's specification). The precoder checks
that word at stage 5, in parallel with the table word register, against
the address ``A`` and the macro index ``m`` of the read, which it carries
from stage 3 in registers of its own. The read fails when either half's
parity disagrees:

.. code-block:: text

   E        = ^A[7:0] ^ m ^ INVERT
   fail_lo  = ^W[15:0]  ^ W[32] ^ E
   fail_hi  = ^W[31:16] ^ W[33] ^ E
   fail     = CHECK and loaded(m) and (fail_lo or fail_hi)

``CHECK`` and ``INVERT`` are the port's two control bits (section 4). A read
is checked when it is a symbol's read, data or training alike; the slots
that a dsp reset leaves empty at stages 3 and 4 are not checked. A read of
a bank whose loaded flag is clear is not checked, since its word is not
used. ``INVERT`` inverts the expected parity of both halves, so that while
``CHECK`` and ``INVERT`` are both 1, every checked read fails. It lets
software test the check and its reporting without a bad word in either
bank.

3.2 Timing
----------

Let a register write to ``PAR_CTRL_p`` be made at dsp_clk edge ``w``. The
symbols whose stage 5 is at edge ``w + 2`` or later are checked under the
new control bits, and those with stage 5 at ``w + 1`` or earlier under the
old ones.

The precoder reports a failing read with stage 5 at edge ``t`` on its
outputs ``par_error`` (1 for one cycle) and ``par_address`` (``{m, A}``)
after edge ``t``. The register file records it at edge ``t + 1``
(section 4.2). A ring read returns the value of the status registers as
they stand after one dsp_clk edge.

3.3 What is detected and what is not
------------------------------------

Detected, on the first checked read of the word:

- any odd number of flipped bits in either half of a word, parity bits
  included, from the message handler's write bus register to the check,
  through the precoder's write copy, the SRAM wrapper's write register and
  the SRAM;
- a word written to the wrong address or read from the wrong address, when
  the two addresses differ in an odd number of bits (a single address bit
  always);
- a word read from the wrong bank, when the two addresses of the mistake
  differ in an even number of bits (the same address always).

Not detected:

- an even number of flipped bits in one half, and an address fault of an
  even number of bits;
- a wrong bank together with an address fault of an odd number of bits;
- a lost write: the word at the address keeps its earlier contents, whose
  parity is good;
- a write steered to the wrong bank: the SRAM wrapper that takes it folds in
  its own index, so the word is good for the bank that holds it, and the
  intended bank keeps its earlier word as after a lost write;
- words that no symbol reads, reads while ``CHECK`` is 0, and reads of an
  unloaded bank;
- faults after the check: the table word register, the correction select
  and the loop, the feedback taps and their banks, and the equalizer;
- a fault in the message handler before its parity is made (the TABLE_LO
  pending half and the decode), since the parity is made from what it
  holds.

4. Registers
============

4.1 Register map
----------------

The derivative adds three registers per port to the base's register map
(section 7.3 of the base's specification). Addresses that neither map names
stay unmapped.

=======  ==============  ======  ======  ============================================
Address  Name            Access  Reset   Function
=======  ==============  ======  ======  ============================================
0x18+p   PAR_CTRL_p      RW      0x0000  [0] CHECK: check port p's table reads;
                                         [1] INVERT: invert the expected parity;
                                         [15:2] read 0, writes ignored
0x1C+p   PAR_STATUS_p    RW1C    0x0000  [15] ERROR: a checked read failed since
                                         the last clear; [8] macro index and
                                         [7:0] table address of the first failing
                                         read since the last clear; [14:9] read 0.
                                         Writing 1 to bit 15 clears ERROR,
                                         PAR_COUNT_p and bits 8 to 0
0x20+p   PAR_COUNT_p     RO      0x0000  failing reads since the last clear,
                                         saturating at 0xFFFF
=======  ==============  ======  ======  ============================================

Three registers of the base's map depend on the revision. The following
table gives them, and section 8 states the rules for A1.

=======  ==============  ======  ======================  ======================
Address  Name            Access  A0                      A1
=======  ==============  ======  ======================  ======================
0x00     ID              RO      0x7448, the base's      0x7450
                                 value
0x04     BAD_OPCODE      RO      reset 0x0000, wraps     reset 0x0000, holds
                                 at 2^16                 at 0xFFFF
0x14+p   REJECTED_p      RO      reset 0x0000, wraps     reset 0x0000, holds
                                 at 2^16                 at 0xFFFF
=======  ==============  ======  ======================  ======================

``SWAPS_p`` and every other register of the base's map behave as in the
base in both revisions, so ``SWAPS_p`` wraps at 2^16 in A1 too.

A write to ``PAR_STATUS_p`` with bit 15 at 0 changes nothing and ends with
status 0x01, as does every write to ``PAR_CTRL_p``. A write to
``PAR_COUNT_p`` is a write to a read-only register: it has no effect and
ends with status 0x04, as in the base. A dsp reset clears all three
registers of every port; a cfg reset does not change them.

4.2 Recording
-------------

At each edge at which port ``p``'s precoder reports a failing read
(section 3.2):

- ``ERROR`` is set;
- ``PAR_COUNT_p`` increments unless it holds 0xFFFF;
- if ``ERROR`` was clear, bits 8 to 0 of ``PAR_STATUS_p`` take the failing
  read's macro index and address, and otherwise they keep the first one's.

A clearing write made at the same edge as a report clears first and then
records the report: ``ERROR`` is 1, ``PAR_COUNT_p`` is 1 and bits 8 to 0 hold
that read's index and address. Changing ``PAR_CTRL_p`` does not change the
status registers.

5. Software sequence
====================

1. After a dsp reset both control bits of every port are 0, so that the
   SRAMs' random contents at power-up are never checked and nothing is
   recorded.
2. The far end loads a complete table set into the shadow bank and swaps it
   in, as the base requires. Software then writes ``PAR_CTRL_p = 0x0001``
   for the port. From then on every symbol's read of a loaded bank is
   checked.
3. To test the check, software writes ``PAR_CTRL_p = 0x0003``, waits at
   least one microsecond (1,000 symbols), writes ``PAR_CTRL_p = 0x0001``,
   and expects ``ERROR`` set, ``PAR_COUNT_p`` above 0 and a captured index
   and address. It then writes ``PAR_STATUS_p = 0x8000`` and expects
   ``PAR_STATUS_p`` and ``PAR_COUNT_p`` to read 0 (unless a real error has
   been recorded since).
4. In service, software polls ``PAR_STATUS_p``. A set ``ERROR`` with the
   captured address names the word to be rewritten by the far end; the
   count tells a single upset from a failing SRAM. At one failing read in
   every 256 symbols the count saturates after about 17 ms.

The samples are never changed by the check: a failing read is corrected as
the word reads, exactly as in the base.

6. Ports
========

6.1 Top level
-------------

``thp_top_par`` has the ports of ``thp_top`` except that ``scan_in`` and
``scan_out`` are 20 bits wide, on the south edge with the other scan ports.
The top's register file holds 112 flops more on ``dsp_clk`` than the
base's, which do not fit in the base's two ``dsp_clk`` chains of at most 400
flops, so the top has a third ``dsp_clk`` chain. The chains are numbered:

======  =========  ================================================
Chain   Clock      Flops
======  =========  ================================================
0, 1    dsp_clk    the top's own
2       cfg_clk    the top's own
3       dsp_clk    the top's own
4-15    dsp_clk    precoders 0 to 3, three each, in order
16-19   dsp_clk    the equalizer
======  =========  ================================================

6.2 thp_precoder_par
--------------------

``thp_precoder_par`` has the ports of ``thp_precoder`` with ``wr_data``
34 bits wide, and four more:

==============  ====  ====  ===================================================
Port            Dir   Bits  Function
==============  ====  ====  ===================================================
wr_data         in    34    table word with its parity bits in [33:32], or b_k
                            in bits [9:0]
par_check       in    1     CHECK of the port's PAR_CTRL register
par_invert      in    1     INVERT of the port's PAR_CTRL register
par_error       out   1     a read failed at stage 5 (one cycle for each)
par_address     out   9     macro index in bit 8 and table address in bits 7:0
                            of the newest failing read; 0 after reset
==============  ====  ====  ===================================================

The new ports are on the north edge with the write bus. Each is driven by a
register or goes to a register, as every partition port does.

7. Scan
=======

Scan is as in the base, with 20 top-level chains numbered as in section 6.1,
each of at most 400 flops on one clock.

8. Revisions
============

8.1 Revision table
------------------

The revisions of the derivative share one set of base layers. A1 changes
only the top's wiring on the metal layers V1, M2, V2 and M3, where it
connects spare cells of A0's layout. The following table lists the
revisions and what each does at the pins and registers.

========  =======  ==========================================================
Revision  Release  Change
========  =======  ==========================================================
A0        1.5      First release. ``ID`` reads 0x7448, and ``BAD_OPCODE`` and
                   ``REJECTED_p`` wrap at 2^16, as in the base.
A1        1.6      ``ID`` reads 0x7450. ``BAD_OPCODE`` and ``REJECTED_p``
                   hold at 0xFFFF (section 8.2).
========  =======  ==========================================================

A1 changes nothing else. Ports, messages, samples, latency, scan chains and
the parity registers of section 4 are the same in both revisions.
``PAR_COUNT_p`` saturates at 0xFFFF in both, and ``SWAPS_p``, which counts
accepted swaps and is not an error counter, wraps in both. A dsp reset
clears every counter in both revisions.

8.2 Held error counters
-----------------------

In A1, ``BAD_OPCODE`` and each ``REJECTED_p`` count their events as in the
base until they reach 0xFFFF. An event that finds its counter at 0xFFFF
leaves it there, and the message is otherwise handled as in the base. A
reading below 0xFFFF is the exact number of events since the last dsp
reset.

A reading of 0xFFFF is a latched alarm: 65,535 or more events since the
last dsp reset. Software must report it as a fault (for ``REJECTED_p``, a
fault of lane ``p``) and must not read it as a rate, because later events no
longer change it.

Only a dsp reset clears a held counter. The counters are read-only, so a
ring write ends with status 0x04 and changes nothing, and a cfg reset does
not reach them. The dsp reset has every effect given in section 3.2 of the
base's specification: every coefficient returns to its reset value, both
table banks are marked unloaded, and ``PAR_CTRL_p`` returns to 0. After it,
the far end must load and swap in a complete set on every lane, and
software enables the parity check again (section 5).

8.3 Product and revision
------------------------

Software tells Naranjilla-THP and the revisions of Naranjilla-THP-P apart by
reading ``ID`` and, when it reads 0x7448, ``PAR_CTRL_0`` (0x18), which the
base leaves unmapped. Neither read changes any state. The following table
gives the answers.

=========  ============================  ==============================
ID         Read of PAR_CTRL_0 ends with  Product
=========  ============================  ==============================
0x7450     status 0x01 (done)            Naranjilla-THP-P, revision A1
0x7448     status 0x01 (done)            Naranjilla-THP-P, revision A0
0x7448     status 0x04 (unmapped)        Naranjilla-THP
=========  ============================  ==============================

A read that ends with status 0x02 or 0x03 made no access and must be
repeated before it is judged.

Either revision can carry the precoder's rounding revision, which rounds
the precoded sample half up instead of truncating it. That revision
changes the precoder alone and leaves the top as it is, so ``ID`` and every
other register read the same with either precoder, and software cannot
tell the rounding revision from them.
