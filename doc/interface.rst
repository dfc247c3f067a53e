.. ===========================================================================
.. interface.rst -- ports, messages and registers of Naranjilla-THP
.. ===========================================================================

======================================
Naranjilla-THP interface specification
======================================

1. Design
=========

Naranjilla-THP is the transmit precoder and equalizer of a four-port PAM-16
optical PHY. Each port takes one 4-bit symbol and a training flag in every
cycle of ``dsp_clk`` and drives two 8-bit DAC samples for it, with no stalls.
The symbols are Gray-mapped to PAM-16 levels, precoded by a nonlinear
Tomlinson-Harashima loop with a feedback filter and a pattern table, and then
pre-emphasized by a two-phase, four-tap filter. The far-end receiver loads
coefficients and tables over the back channel. They land in shadow banks and
take effect at a commanded symbol. A register ring node on ``cfg_clk`` gives
software access to status and counters.

This document states everything that can be seen at the ports of
``thp_top`` and of its two partitions, ``thp_precoder`` and
``thp_equalizer``. The bit-exact reference model follows it.

2. Top-level ports
==================

The following table lists the ports of ``thp_top``. Port ``p`` (0 to 3) uses
the bit fields given in the last column.

=================  =====  ====  =========  ==========================================
Port               Dir    Bits  Clock      Function
=================  =====  ====  =========  ==========================================
dsp_clk            in     1     --         datapath clock, 1.0 GHz
dsp_rst_n          in     1     async      datapath reset, active low
cfg_clk            in     1     --         ring clock, 100 MHz
cfg_rst_n          in     1     async      ring reset, active low
pcs_symbol         in     16    dsp_clk    symbol of port p in bits [4p+3:4p]
pcs_training       in     4     dsp_clk    training flag of port p in bit p
dac_sample         out    64    dsp_clk    port p, phase h in bits [16p+8h+7:16p+8h]
bc_valid           in     1     dsp_clk    back-channel message valid
bc_data            in     32    dsp_clk    back-channel message
bc_ready           out    1     dsp_clk    back-channel ready
ring_in_valid      in     1     cfg_clk    ring byte valid
ring_in_data       in     8     cfg_clk    ring byte
ring_out_valid     out    1     cfg_clk    ring byte valid
ring_out_data      out    8     cfg_clk    ring byte
scan_en            in     1     --         scan shift enable
scan_in            in     19    --         scan chain inputs
scan_out           out    19    --         scan chain outputs
=================  =====  ====  =========  ==========================================

Every input is captured by a register before any logic, and every output is
driven by a register through one buffer. Samples are two's complement.

3. Clocks and resets
====================

3.1 Clocks
----------

``dsp_clk`` clocks the datapath, the back channel, the message handler, the
swap control and the register file. ``cfg_clk`` clocks the ring node only.
The two clocks are asynchronous.

==========  ===========  ===========
Clock       func mode    shift mode
==========  ===========  ===========
dsp_clk     1.0 ns       5.0 ns
cfg_clk     10.0 ns      5.0 ns
==========  ===========  ===========

3.2 Resets
----------

Each reset pin is asserted asynchronously and released asynchronously. It is
sampled by a two-stage synchronizer in its own domain, and the synchronizer's
output resets the domain's registers synchronously. The partitions register
the reset once more at their boundary.

The following table gives the minimum low time of each reset.

==========  =====================  ============================================
Reset       Minimum low time       What it must cover
==========  =====================  ============================================
dsp_rst_n   40 ns, and over at     synchronizer, partition reset register,
            least four rising      and three cfg_clk cycles for the ring node
            edges of cfg_clk       to see the dsp domain in reset
cfg_rst_n   40 ns, and over at     synchronizer and the ring node pipeline
            least four rising
            edges of cfg_clk
==========  =====================  ============================================

A reset of the dsp domain alone has these effects. Every coefficient of both
banks returns to its reset value (section 4.5), the pattern-table contents
are kept but both table banks are marked unloaded (section 4.4), the filter
histories, pipelines, symbol counter, pending swaps, pending table halves and
all counters are cleared, ``dac_sample`` is 0, and ``bc_ready`` is low. The
ring node keeps forwarding, and answers every frame addressed to it with
status ``0x02`` while the dsp domain is in reset.

A reset of the cfg domain alone clears the ring node. ``ring_out_valid`` is
low during the reset, and bytes arriving in that time are dropped. The dsp
domain is not affected. An access that was under way completes or not in the
dsp domain. Its frame is lost.

Release timing. If ``dsp_rst_n`` rises at least 100 ps before a rising edge
``e1`` of ``dsp_clk``, the dsp domain leaves reset at edge ``e3`` (two edges
later). The symbol captured at the west pins at ``e3`` has symbol index 0.
``bc_ready`` rises after edge ``e3``, so the first message can be captured at
``e4``. ``dac_sample`` stays 0 until the samples of symbol 0 are driven after
edge ``e3 + 10``. Assertion is taken at the same edges, so the domain is in
reset from edge ``e3``. ``cfg_rst_n`` is taken on ``cfg_clk`` by the same
rules.

4. Datapath
===========

4.1 Pipeline and latency
------------------------

Stage ``k`` is the ``dsp_clk`` edge at which a symbol reaches the register of
that stage, counting the capture at the west pins as stage 1.

======  ============  ==================================================
Stage   Level         Register
======  ============  ==================================================
1       top           PCS port register (symbol, training flag)
2       top           mapper output (level index, training flag, swap flag)
3       precoder      input register, SRAM address and chip enable
4       precoder      SRAM internal register, partial tap sums
5       precoder      table word register, prepared term P[n]
6       precoder      loop register y[n] and its output copy
7       equalizer     input register
8       equalizer     tap products
9       equalizer     phase sums
10      equalizer     saturated sample register
11      top           DAC port register
======  ============  ==================================================

The latency from the edge that captures a symbol at the west pins to the edge
that launches its samples at the east pins is 10 cycles, on every port, in
training and data modes alike. The samples of symbol ``n`` are those in which
``y[n]`` is the newest tap. Stage 11 was added to the plan's ten stages so
that the DAC output budget at the top does not depend on the equalizer's
clock latency (design review, R13).

4.2 Symbol mapping
------------------

A 4-bit PCS symbol ``s`` is Gray-decoded to the level index ``i`` (0 to 15),
so that adjacent levels differ in one bit.

.. code-block:: text

   i[3] = s[3]
   i[2] = s[3] ^ s[2]
   i[1] = s[3] ^ s[2] ^ s[1]
   i[0] = s[3] ^ s[2] ^ s[1] ^ s[0]

The PAM-16 level is ``L = 2i - 15`` (-15 to +15), and its 8-bit code is
``x = 8L`` (-120 to +120).

4.3 Training
------------

A symbol captured with its training flag set is a training symbol. Its level
comes from the port's training generator, and ``pcs_symbol`` is ignored. Each
port has an 11-bit PRBS generator with the polynomial x^11 + x^9 + 1.

.. code-block:: text

   bit   = state[10]
   state = {state[9:0], state[10] ^ state[8]}     (after each training symbol)

The generator advances once for each training symbol of its port and holds
otherwise. After a dsp reset the state of port ``p`` is ``0x7FF - p``. A
training symbol has level +15 (index 15) when ``bit`` is 1 and -15 (index 0)
when it is 0.

A training symbol passes the precoder unprecoded. Its tap terms and its
correction are zero, so ``y[n] = x[n]``, and ``y[n]`` enters the feedback
history as for any other symbol, so precoding resumes without a transient.
The equalizer treats training and data symbols alike.

4.4 Precoder
------------

Each port has one precoder. With ``F = 6`` fraction bits, the loop state is a
14-bit two's-complement number ``v[n]`` taken modulo 2^14, and the precoded
sample is its upper eight bits, ``y[n] = v[n][13:6]`` (truncation).

.. code-block:: text

   P[n] = (x[n] << 6) + sum over k = 2..N of b_k * y[n-k]          (mod 2^14)
   v[n] = P[n] + b_1 * y[n-1] + (c[n][r] << 2)                      (mod 2^14)
   y[n] = v[n][13:6]

For a training symbol, ``v[n] = x[n] << 6``.

========  ======================================================================
Term      Definition
========  ======================================================================
x[n]      8-bit level code of symbol n
b_k       tap k of the feedback filter, 10-bit two's complement with 6 fraction
          bits (-8.0 to +7.984), k = 1 to N, N = 26
y[n-k]    earlier precoded samples, 8-bit two's complement; zero after reset
c[n]      32-bit pattern-table word at address {i[n], i[n-1]} (current index in
          bits 7:4, previous index in bits 3:0); i[n-1] is 0 after reset
r         region of the previous sample, r = y[n-1][7:6] as an unsigned number
c[n][r]   the 8-bit correction in bits [8r+7:8r] of the word, two's complement,
          4 fraction bits of the sample (shifted left by 2 into the sum)
========  ======================================================================

The region ``r`` is 0 for samples 0 to 63, 1 for 64 to 127, 2 for -128 to
-65 and 3 for -64 to -1. Products are exact and the sums wrap, so only the
low 14 bits of every term count. The previous index ``i[n-1]`` is that of the
previous symbol on the port, data or training.

Each port has two pattern-table banks of 256 words, each in one SRAM, and
each bank has a loaded flag. A dsp reset clears both flags. A table write to
a bank sets its flag. While the flag of the bank that a symbol reads is
clear, its correction is zero. The SRAM contents are undefined after power-up
and are kept through a reset, so the far end must write all 256 words of a
bank before swapping it in for the first time.

4.5 Equalizer
-------------

Each port has a two-phase, four-tap pre-emphasis filter over the newest four
precoded samples. Phase ``h`` (0 is driven in bits [16p+7:16p], 1 in bits
[16p+15:16p+8]) of symbol ``n`` is

.. code-block:: text

   acc   = sum over j = 0..3 of e_{h,j} * y[n-j]          (exact, 18 bits)
   q     = acc >>> 6                                      (floor)
   d_h   = q saturated to -128 .. +127

The coefficients ``e_{h,j}`` are 8-bit two's complement with 6 fraction bits
(-2.0 to +1.984). A dsp reset sets ``e_{h,0} = 64`` (1.0) and every other
coefficient to 0 in both banks, and the feedback taps ``b_k`` to 0 in both
banks. After reset a port therefore sends each data level unprecoded and
without pre-emphasis: ``d_0 = d_1 = x[n]``.

5. Back channel
===============

5.1 Handshake
-------------

A message is a 32-bit word. It is captured at a rising edge of ``dsp_clk`` at
which ``bc_valid`` and ``bc_ready`` are both 1. ``bc_ready`` is 0 while the
dsp domain is in reset and 1 otherwise, so the handler takes one message in
every cycle and never stalls the channel. Each word is a complete message, so
a reset in the middle of a sequence cannot leave the channel misframed.

5.2 Message formats
-------------------

The opcode is in bits [31:28] and the port ("lane") in bits [27:26]. Bits
that the table does not name are ignored.

=======  ============  ===================================================
Opcode   Name          Fields
=======  ============  ===================================================
0x1      TABLE_LO      [25:18] table address, [15:0] corrections 1 and 0
0x2      TABLE_HI      [25:18] table address, [15:0] corrections 3 and 2
0x3      PRE_TAP       [20:16] tap k (1 to 26), [9:0] coefficient b_k
0x4      EQ_TAP        [18] phase h, [17:16] tap j, [7:0] coefficient e_{h,j}
0x5      SWAP          [15:0] symbol index I
other    --            counted in BAD_OPCODE, no other effect
=======  ============  ===================================================

A message with an unknown opcode counts only in ``BAD_OPCODE``, whatever
its lane bits hold, even for a lane with a pending swap.

A table word is written in two halves. Each lane holds one pending low half.
TABLE_LO stores its address and data as the pending low half, replacing any
earlier one. TABLE_HI whose address equals the pending low half's writes the
word {TABLE_HI data, TABLE_LO data} to the shadow bank and clears the pending
half. TABLE_HI without a matching pending half is rejected. A dsp reset clears
the pending halves, so an SRAM word is written only when both halves for one
address have arrived since reset. A swap leaves the pending half as it is.
Only a completed word write sets a bank's loaded flag, and a swap does not
change the flags.

PRE_TAP and EQ_TAP write one coefficient of the lane's shadow bank. PRE_TAP
with k = 0 or k > 26 is rejected.

5.3 Rejection
-------------

A rejected message has no effect except that it increments the lane's
``REJECTED`` counter. Messages are rejected in these cases:

- any message for a lane with a pending swap (section 6);
- a SWAP whose index is outside the lead window (section 6);
- a TABLE_HI without a matching pending low half;
- a PRE_TAP with a tap number outside 1 to 26.

6. Swaps
========

The symbol counter gives each symbol its index when it is captured at the
west pins. The counter is 0 for the symbol captured at the edge at which the
dsp domain leaves reset, and it counts every cycle modulo 2^16. All ports
share it, so symbols captured together have the same index.

A SWAP message for lane ``p`` captured at the same edge as the symbol with
index ``s`` is accepted if ``(I - s) mod 2^16`` lies between ``D = 64`` and
32767, both included, and the lane has no pending swap. Otherwise it is rejected. When it is
accepted, the lane's ``SWAPS`` counter increments and the lane has a pending
swap.

The symbol of lane ``p`` with index ``I`` carries the swap flag. That symbol
and every later one use the other bank of every table and coefficient set of
the lane, in the precoder and in the equalizer. Earlier symbols use the old
banks, in every stage.

Let symbol ``I`` be captured at the west pins at edge ``t``. Messages for lane
``p`` captured at any edge after the SWAP's acceptance up to and including
``t + 12`` are rejected. The lane's ``SWAP_PENDING`` bit is set at the second
edge after the SWAP's capture and cleared at edge ``t + 14``. From edge ``t + 13`` on the lane takes messages again, and the
swap is no longer pending for the handler. Bank 0 of every set is the active bank after a
dsp reset. The lead ``D`` covers the write
path and the precomputation of tap multiples, so that every write accepted
before the SWAP is in the bank before the bank goes live.

After a swap the shadow bank holds the set that was active before it. The far
end must therefore write the complete set (all 256 table words and all 26
precoder taps and 8 equalizer taps of the lane) before every swap. A word or
tap that it does not write keeps the value of the set before last.

Each lane has its own swap. The back channel is never stalled by a pending
swap, so another lane's messages are taken while one lane waits.

7. Register ring
================

7.1 Ring protocol
-----------------

The ring carries bytes on ``cfg_clk``. The node passes every byte from
``ring_in`` to ``ring_out`` with a fixed delay: a byte captured at edge ``t``
is driven on ``ring_out`` after edge ``t + 8``, with its valid bit. The data
lane is delayed in every cycle, whether the byte is valid or not, and a cfg
reset clears it, so ``ring_out_data`` is 0x00 during the reset and until the
first byte captured after it arrives. A frame is
a run of five bytes with ``ring_in_valid`` high, following at least one cycle
with it low (or the end of a cfg reset). Bytes beyond the fifth of a run are
passed on unchanged, and a run of fewer than five bytes is passed on
unchanged.

=====  ==================================================================
Byte   Content
=====  ==================================================================
B0     [7:6] operation (0 read, 1 write, 2 and 3 not allowed), [5:0] hops
B1     register address
B2     data [15:8]
B3     data [7:0]
B4     status, 0x00 when sent by the ring master
=====  ==================================================================

A frame with hops 0 and status 0x00 is addressed to this node, which
performs the access and replaces B4 with the status (and B2 and B3 with the
read data of a read that ends with status 0x01 or 0x04). Any other frame is
passed on with hops decremented by one if they are not zero, and its other
bytes unchanged.

Where more than one status applies, 0x02 is given before 0x05, and 0x05
before 0x03.

======  ===========================================================
Status  Meaning
======  ===========================================================
0x01    done
0x02    the dsp domain is in reset; no access was made
0x03    busy: the previous access had not completed; no access was made
0x04    unmapped address, or a write to a read-only register (no effect)
0x05    operation 2 or 3; no access was made
======  ===========================================================

Frames addressed to this node whose B0 bytes are captured at least 10 cycles
apart are never answered busy. After a cfg reset the node answers busy until
the dsp side has dropped the acknowledge of an access cut by that reset,
which it does before a reset of the minimum low time ends, so no frame after
such a reset is answered busy.

7.2 Access handshake
--------------------

The ring node issues a register access to the dsp domain with a request and
acknowledge handshake. Request, address, write flag and write data are held
stable from the request's rise until the acknowledge is seen. The dsp side
takes the access when its synchronized request rises, and returns the read
data and an error flag, held stable, with the acknowledge. The read-data
register is not reset and is loaded only when an access is taken, so that it
stays stable while an earlier acknowledge is still in the synchronizer. The
dsp side takes a request only after it has seen the request low following
its own reset, so an access is never made twice. The dsp domain's reset state
is synchronized into ``cfg_clk``, and while it is set the node drops its
request and answers status 0x02.

The dsp side makes the access within five ``dsp_clk`` cycles after the first
``cfg_clk`` edge that follows B4's capture. A read returns every register as
it stands after one ``dsp_clk`` edge, and a write takes effect at the next
edge. A message changes ``BAD_OPCODE``, ``REJECTED_p`` or ``SWAPS_p`` at the
third edge after its capture.

7.3 Register map
----------------

Registers are 16 bits wide and live in the dsp domain, so a read returns one
consistent value.

=======  ==============  ======  ======  ============================================
Address  Name            Access  Reset   Function
=======  ==============  ======  ======  ============================================
0x00     ID              RO      0x7448  block identification
0x01     SCRATCH         RW      0x0000  free for software
0x02     SYMBOL_COUNT    RO      0x0000  index of the symbol captured at the edge
                                         after the read
0x03     SWAP_PENDING    RO      0x0000  bit p: lane p has a pending swap
0x04     BAD_OPCODE      RO      0x0000  messages with an unknown opcode
0x10+p   SWAPS_p         RO      0x0000  swaps accepted on lane p
0x14+p   REJECTED_p      RO      0x0000  messages rejected on lane p
=======  ==============  ======  ======  ============================================

Counters wrap at 2^16. A read of an unmapped address returns 0x0000 with
status 0x04.

8. Partition interfaces
=======================

Each partition output is driven by a register through one buffer, and each
partition input goes to a register through at most one buffer. The one
exception is the precoder's SRAM chip enable, whose register takes
``in_swap`` through one gate that combines it with the bank state, because
the bank of the swap symbol must be chosen at stage 3. ``dsp_rst_n``
at a partition is the top's synchronized reset, active low and synchronous.

8.1 thp_precoder
----------------

==============  ====  ====  ===================================================
Port            Dir   Bits  Function
==============  ====  ====  ===================================================
dsp_clk         in    1     clock
dsp_rst_n       in    1     synchronous reset, active low
scan_en         in    1     scan shift enable
scan_in         in    3     scan chain inputs
scan_out        out   3     scan chain outputs
in_level        in    4     level index i of the symbol at stage 2
in_training     in    1     training flag of the symbol at stage 2
in_swap         in    1     swap flag of the symbol at stage 2
wr_valid        in    1     write strobe
wr_table        in    1     1: table word, 0: feedback tap
wr_addr         in    8     table address, or tap number k (1 to 26)
wr_data         in    32    table word, or b_k in bits [9:0]
out_sample      out   8     y[n] from stage 6
out_swap        out   1     swap flag of y[n]
==============  ====  ====  ===================================================

Writes always go to the shadow bank. The top sends none while the lane has a
pending swap.

8.2 thp_equalizer
-----------------

==============  ====  ====  ===================================================
Port            Dir   Bits  Function
==============  ====  ====  ===================================================
dsp_clk         in    1     clock
dsp_rst_n       in    1     synchronous reset, active low
scan_en         in    1     scan shift enable
scan_in         in    4     scan chain inputs
scan_out        out   4     scan chain outputs
in_sample       in    32    y[n] of lane p in bits [8p+7:8p]
in_swap         in    4     swap flag of lane p in bit p
wr_valid        in    1     write strobe
wr_lane         in    2     lane
wr_phase        in    1     phase h
wr_tap          in    2     tap j
wr_data         in    8     coefficient e_{h,j}
out_sample      out   64    stage-10 samples, same order as dac_sample
==============  ====  ====  ===================================================

9. Scan
=======

Scan is full, with mux-D flops and chains of at most 400 flops, each on one
clock. The top's chains 0 and 1 are on ``dsp_clk`` and chain 2 on
``cfg_clk``. Chains 3 to 14 are those of precoders 0 to 3 (three each, in
order) and chains 15 to 18 those of the equalizer. In shift mode
``scan_en`` is 1 and both clocks run at 5.0 ns. Clock gates are transparent
while ``scan_en`` is 1.

10. Requests that meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource.

==============================================  =============================================
Case                                            Outcome
==============================================  =============================================
Two TABLE_LO for one lane before its TABLE_HI   the later one is the pending half
TABLE_HI for an address other than the pending  rejected; the pending half stays
Message for a lane with a pending swap          rejected and counted, channel not stalled
Two SWAPs for one lane                          the second is rejected while the first pends
SWAP on two lanes at the same index             both take effect on that symbol
Coefficient write and its use in one cycle      the write goes to the shadow bank, which no
                                                symbol reads until the next swap
Ring read of a counter that changes             the value before or after the change, never
                                                a mix (the read is one dsp_clk cycle)
Ring access while the dsp domain enters reset   status 0x02 or 0x01; a write is made at most
                                                once
dsp reset during a message                      the message is lost; every later message is
                                                framed correctly
==============================================  =============================================
