Rosefinch-AZEQ specification
============================

Rosefinch-AZEQ equalizes the four receive channels of an HRWS SAR receiver in
azimuth. Each channel is transformed to Doppler by a 256-point pipelined FFT and
multiplied by a correction that is a complex gain times a phase ramp linear in
Doppler. The top accumulates the cross-spectra of channels 1 to 3 against
channel 0 over a 64-line burst, fits the gain, phase and phase slope of each
channel on alternate bursts, and hands the new corrections back to the
channels. Every channel moves one complex sample per core_clk cycle, so a line
takes 256 cycles. The design is built on IHP SG13G2 with the kit's standard
cells and its two-port 256x32 SRAM and is closed at the slow corner with
end-of-life derates.

The ports, the register ring and the outcome of every collision on a shared
resource are given in the interface description (Rosefinch-AZEQ interface).
The numbers below are given once and are the ones that the reference model
(``model/``) and the testbench use.

Levels and clocks
-----------------

========== ============= =====================================================
level      module        instances
========== ============= =====================================================
partition  ``azeq_chan`` ``u_chan0`` to ``u_chan3`` in the top, all R0
top        ``azeq_top``  one
========== ============= =====================================================

Channel 0 is the reference channel.

============== ========== =========== =======================================
clock          func       shift       notes
============== ========== =========== =======================================
``core_clk``   7.142 ns   50 ns       enters at the southwest corner only
``ring_clk``   50 ns      50 ns       asynchronous to core_clk
============== ========== =========== =======================================

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously.
Each is deasserted through a synchronizer (``azeq_reset_sync``) in each clock
domain of the top. The core reset's synchronizer on core_clk drives the
``core_rst_n`` pin of every partition through one buffer and the top's core
registers through a buffer tree (Floorplan, Reset distribution), and its
synchronizer on ring_clk the ring's side of the configuration handshake. The
ring reset's synchronizer on ring_clk drives the ring, and its synchronizer on
core_clk the core's side of the status handshake (Resets). ``test_mode``
bypasses all four synchronizers, so that the reset ports control the
registers in scan.
``scan_en`` drives every scan enable and every clock-gate test enable.
The two modes are ``func`` (scan_en = 0, test_mode = 0) and ``shift``
(scan_en = 1, test_mode = 1).

Number formats
--------------

All data are two's complement integers. ``sat(v, F)`` clamps v to
[-2^(F-1), 2^(F-1) - 1]. ``ssat(v, M)`` clamps v to [-M, M] (symmetric).
``rnd(v, r)`` is ``(v + 2^(r-1)) >> r`` for r > 0 with an arithmetic shift,
and v for r = 0 (round half up). Phases, phase offsets and slopes are 16-bit
fractions of a turn (65536 is one turn). Gains are unsigned Q2.14
(16384 is 1.0, 65535 is the largest). ``bitrev8(p)`` reverses the 8 bits of p.
For a bin index k (0 to 255), the signed Doppler index f is k read as a
signed 8-bit number (-128 to 127).

Partition ``azeq_chan``
-----------------------

The partition is a single core_clk domain and is hardened once.

Pipeline
~~~~~~~~

=========== ================================================== ==============
step        function                                           registers
=========== ================================================== ==============
input       register at the west pins, line framing            1
FFT         radix-2² SDF, DIF, 8 butterflies, 3 twiddle        255 + 8 + 9
            multipliers
tap         round and saturate to 8-bit I/Q                    parallel
correction  X(k) times c(k)                                    4
output      register at the east pins                          1
=========== ================================================== ==============

Advance and stalls
~~~~~~~~~~~~~~~~~~

The input pins are registered every cycle. The pipeline *advances* in every
cycle outside a line, and inside a line only in cycles with a registered
beat (``in_tvalid``). A gap inside a line therefore stalls the whole
partition pipeline, including the tail of the previous line and the
coefficient path. Between lines the pipeline keeps running, so the last line
of a burst drains without further input. The advance signal is the enable of
the partition's clock gates. The pin registers and the parameter capture
registers are clocked by the ungated clock.

A cycle in which the pipeline advances is a *slot*. Every register of the
pipeline moves by one slot at a time, so all latencies below are counted in
slots, and equal cycles when the input has no gap inside a line.

Line framing
~~~~~~~~~~~~

A beat that arrives outside a line starts a new line. A line ends at its
256th beat or at its TLAST, whichever comes first. A line is *good* when its
256th beat carries TLAST. Otherwise it is *bad*:

* a TLAST on beat n < 256 ends a bad line of n beats, and the next beat starts
  a new line;
* a 256th beat without TLAST ends a bad line, and the following beats are
  dropped up to and including the next beat with TLAST.

Beats that are dropped enter the pipeline as empty slots, whose data are
forced to zero. Every slot, empty or not, carries a position that counts on
from the previous slot's modulo 256, and a line's first beat has position 0,
so the stages keep draining the previous line between lines. A bad line
sends a one-cycle pulse on ``sts_line_error`` two cycles after its ending
beat is registered at the pins. Its
output beats are suppressed (out_tvalid stays low). Its taps are sent with
``tap_error`` set, so that the top charges the error to the burst that those
taps belong to.

Each partition counts lines modulo 64 (``line_count``), incremented at the
end of every line, good or bad. The line with count 0 is the first line of a
burst. Its taps carry ``tap_first``, and its first bin is where new
correction parameters take effect.

Line count reload
~~~~~~~~~~~~~~~~~

Channel 0 is the reference for the burst position. To keep one burst
position on all channels after a framing error, the top reloads every
partition's counter from channel 0's count. A reload is a one-cycle
``sync_load`` with ``sync_count`` to all four partitions, which load their
counters with sync_count (the load wins over an increment in the same
cycle). There are two reloads in a burst:

=============== ================================================= ==========
channel 0 count condition                                         sync_count
=============== ================================================= ==========
changes to 32   none                                              32
changes to 62   ``line_count`` of channel 1, 2 or 3 is not 62     62
=============== ================================================= ==========

A channel that gained or lost a line in lines 0 to 31 of a burst is realigned
by the reload at 32, and one damaged in lines 32 to 61 by the reload at 62,
so only the damaged burst is lost. When every channel is at 62, the second
reload is not made. Release 1.2 makes only the reload at 32, and the reload
at 62 is the engineering change of release 1.3.

The reloads follow channel 0's line end with a fixed delay. Cycle c is the
cycle after the edge that registers channel 0's ending beat at the partition
pins, in which its framing ends the line:

=========== ===============================================================
cycle       event
=========== ===============================================================
c + 1       channel 0's ``line_count`` shows the new count
c + 2       the top registers it and, for the reload at 62, compares the
            counts of channels 1 to 3, which include their line ends up to
            cycle c + 1
c + 3       ``sync_load`` is high at the partition pins
c + 4       the partitions register the load, and the counters take
            sync_count at the end of the cycle, in place of a line end in
            c + 4. A line end in c + 5 counts on from the loaded value.
=========== ===============================================================

No line may end on any channel in cycles c + 1 to c + 8 when a reload
follows. The reference model refuses such a stimulus, because a line end in
those cycles is counted before the load and then overwritten, or counted
after it. A reload at 62 that is not made places no restriction.

Because channel 0 is the reference, a line that channel 0 gains or loses
moves the burst position of all four channels. After a false TLAST on channel
0 in lines 0 to 61, the next burst begins one input line early on every
channel and is fitted.

Damage in the last two lines of a burst cannot be realigned. A channel that
gains or loses a line in line 62 or 63 does so after channel 0 has reached
62, so neither reload of its burst sees it. The next burst then has an
alignment error and is lost as well, and the reload at 32 in that burst
realigns the channels for the burst after it. This holds for channel 0 as for
channels 1 to 3.

With lines of one beat through line 62, channels 1 to 3 have already counted
line 62 when the top compares in c + 2, so the reload at 62 is made although
the channels agree. It then sets every counter, channel 0's included, back
to 62 and moves the burst position of all four channels back by up to four
lines. Lines of two beats or more on beat-aligned streams leave every channel
at 62 for the comparison, so no reload is made.

FFT
~~~

The FFT is a 256-point radix-2² single-path delay feedback (SDF) pipeline,
decimation in frequency, with the bins leaving in bit-reversed order. Stage s
(s = 1 to 8) has a feedback delay of D = 2^(8-s) words. The delays of stages 1
and 2 (128 and 64 words) are held in ``azeq_sram_2p256x32`` macros
(``u_fft/u_delay128``, ``u_fft/u_delay64``). The delays of 32 words and less
are flip-flops. Twiddle multipliers follow stages 2, 4 and 6.

Each sample in the pipeline carries its line position (0 to 255) and a
two-bit tag, and every stage takes its mode from the position of the sample
at its input. An SDF stage outputs in slot t the result whose input came D
slots earlier, so positions are preserved along the pipeline. The tags pass
through the delays and multiplier registers unchanged and in slot order. The
tags of the macro-held stages travel in the spare bits of the macro words
(bits 31:30). The macros keep their contents over a reset, so until a buffer
has been written once after reset its read words are taken as zero.

=== ========================================================
tag slot
=== ========================================================
00  empty
01  line sample other than the first
10  first sample of a line whose count is not 0
11  first sample of a line with count 0 (burst flag set)
=== ========================================================

A slot is valid when either bit is set and first when bit 1 is set, and each
position counter restarts at a first slot. The burst flag is carried on the
first slot alone. The parameter swap reads it there, at the output of stage 5.
The tap needs it on every sample, so a register at the FFT output holds the
flag of the last first slot. Every sample of a line follows its first slot
and precedes the next one, so this is the flag of the sample's own line. On
an empty slot the register still shows the previous line's flag, which no
output reads, because the tap takes the flag only on valid slots.

The function is defined on a frame y[0..255] of complex values, initialised
with the line's input samples (I from tdata bits 11:0, Q from bits 27:16), in
stage order:

1. For s = 1 to 8, with D = 2^(8-s): for every block start o (a multiple of 2D)
   and i = 0 to D-1, a = y[o+i] and b = y[o+i+D]. For even s, when
   (o+i+D) mod 4D is at least 3D, b is first replaced by -j·b (that is,
   (b_r, b_i) becomes (b_i, -b_r)). Then y[o+i] = R_s(a+b) and
   y[o+i+D] = R_s(a-b).
2. After stages 2, 4 and 6 (pair p = 1, 2, 3), every y[n] is multiplied by the
   twiddle W(e) with e = 4^(p-1) · r · bitrev2(q), where, for pair p,
   q = bits [9-2p : 8-2p] of n and r = bits [7-2p : 0] of n (pair 1:
   q = n[7:6], r = n[5:0]; pair 2: q = n[5:4], r = n[3:0]; pair 3:
   q = n[3:2], r = n[1:0]). bitrev2 swaps the two bits of q.
3. The FFT output in position p is y[p], which is Doppler bin k = bitrev8(p).

Twiddles are W(e) = (round(16384·cos(2πe/256)), round(-16384·sin(2πe/256))),
rounded to the nearest integer. The product of a sample (d_r, d_i) and a
twiddle (w_r, w_i) is
``(sat(rnd(d_r·w_r - d_i·w_i, 14), F+1), sat(rnd(d_r·w_i + d_i·w_r, 14), F+1))``,
where F is the width of the sample. The extra bit is the guard bit, since a
rotation can grow a component by √2.

The internal word width W is 16. Stage s produces F_s = min(12 + s, W) bits.
A butterfly adds its inputs at their full width w_in + 1 and then rounds by
r_s bits and saturates, R_s(v) = sat(rnd(v, r_s), F_s):

===== ====== ====== ====== ====== ====== ====== ====== ======
s     1      2      3      4      5      6      7      8
===== ====== ====== ====== ====== ====== ====== ====== ======
w_in  12     13     15     15     17     16     17     16
F_s   13     14     15     16     16     16     16     16
r_s   0      0      1      0      2      1      2      1
D     128    64     32     16     8      4      2      1
===== ====== ====== ====== ====== ====== ====== ====== ======

The FFT output X(k) is therefore 16 bits at a scale of 2^-7 of the exact DFT.
A stage's delay holds its raw input in the first half of each 2D block and
R_s(a-b) in the second, so it is max(w_in, F_s) bits wide. Stages 1 and 2
store 13-bit and 14-bit components, 26 and 28 bits of each 32-bit macro word.

Twiddle multipliers
~~~~~~~~~~~~~~~~~~~

Each twiddle multiplier has three register stages. Every twiddle has
``|w_r| + |w_i|`` of at most 23170, so a product is at most 1.415 times the
largest input, and the saturation in the product above never acts. It is not
built.

The first two multipliers form the 8-bit exponent e from the position and
read W(e mod 64) from a table of the first quadrant (64 entries for pair 1,
16 for pair 2). The twiddle is then turned by (-j)^k with k = e >> 6, which
is exact. The product takes three multipliers, c(a + b) - b(c + d) and
c(a + b) + a(d - c) for the sample a + jb and the twiddle c + jd. The first
register holds the sample, a + b and the three factors c, d - c and c + d,
the second the products of the signed upper and unsigned lower factor bytes,
and the third the rounded sum.

The third multiplier sees seven twiddles, each (-j)^k times one of four
constant factors:

===== ================== === ==================
e     W(e)               k   factor
===== ================== === ==================
0     (16384, 0)         0   (16384, 0)
16    (15137, -6270)     0   (15137, -6270)
32    (11585, -11585)    0   (11585, -11585)
48    (6270, -15137)     1   (15137, 6270)
64    (0, -16384)        1   (16384, 0)
96    (-11585, -11585)   1   (11585, -11585)
144   (-15137, 6270)     2   (15137, -6270)
===== ================== === ==================

Its first register holds the sample turned by k quarter turns at 17 bits
(for the factor (11585, -11585), a + b and b - a of the turned sample at
18 bits) and the factor, its second the rounded product, which is a sum of
signed-digit multiples of 16384, 15137, 11585 and 6270, and its third the
output.

Delays in the macros
~~~~~~~~~~~~~~~~~~~~

A delay of D words is a circular buffer of D - 1 words in the macro, written
at pointer p (port B) and read at p + 1 (port A), with the read data captured
in a register at the macro pins. The two ports never address the same word in
one cycle. Both ports are enabled (MEN) only in advance cycles, so a stall
cycle neither reads nor writes, and DOUT still holds the word when the
capture register loads it. MEN is held low while scan_en or test_mode is 1.
No logic stands between DOUT and its capture register.

Delays in flip-flops
~~~~~~~~~~~~~~~~~~~~

The delays of stages 3, 4 and 5 (32, 16 and 8 words) are banked
(``azeq_fft_delay``). A delay of D words is built as B banks of D/B words, each
a shift register clocked through a clock gate of its own (``azeq_clock_gate``,
test enable on scan_en). A count modulo B advances on every advance cycle.
Bank b takes the input word and shifts only on the advances whose count is b,
and the delayed word is the last word of bank (count), taken through a B:1
select. A word therefore leaves exactly D advances after it entered, as from a
shift register, while only one bank in B is clocked on an advance. The delays
of stages 6 to 8 (4, 2 and 1 words) stay shift registers on the stage's clock.

The count is clocked by the stage's gated clock, so it stops in a stall as the
banks do. The core reset clears the count and every bank register, so a word
entered after a reset leaves exactly D advances later, whatever the stalls.
The count register drives the select directly, which adds one select level and
no decode to the butterfly's input. In scan shift every bank gate is open.

===== ===== ===== ====== ========= ================= =================
stage D     width banks  registers release 1.3 (mW)  release 1.4 (mW)
===== ===== ===== ====== ========= ================= =================
3     32    32    4      1,026     8.81              2.91
4     16    34    4      546       4.65              1.66
5     8     36    2      289       2.45              1.56
===== ===== ===== ====== ========= ================= =================

The power is sign-off's workload power at the typical corner (registers,
count, select and gates of each delay; release 1.3 from sign-off-chan-10,
release 1.4 from the run named in the release notes). A register's power is
almost all at its clock pin, so a bank of B costs 1/B of the shift register's
clock power plus the select. The select of 4 banks is one AND-OR level of
about 29 um² a bit (a22oi and nand2), that of 2 banks about 16 um² a bit,
and each gate 31 um². The numbers of banks were chosen against the power
budget below and the area that the partition has left (Floorplan).
Four banks on stages 3 and 4 save about 9 mW, and two banks on stage 5 about
0.9 mW for some 700 um² of select and gates. Eight banks on stage 3 would save
about 1.3 mW more for an 8:1 select in the butterfly's input path, and were
not taken because the budget is met without them.

Power budget
~~~~~~~~~~~~

Workload power at the typical corner must be at most 68.2 mW in the partition
and 316.8 mW at the top (10% below release 1.3). Sign-off counts each
partition at the figure of its own run, so the top reads its own 48.9 mW plus
four partitions. With the top's logic unchanged the top meets its goal only
if the partition is at most 66.9 mW, which is therefore the partition's
budget.

Correction
~~~~~~~~~~

The corrected output is Y(k) = X(k) · c(k) with
c(k) = g · exp(j2π(φ + s·f)/65536), where f is the signed index of bin k.
g is unsigned Q2.14, φ and s are 16-bit fractions of a turn.

The coefficient is computed from a copy of the position ahead of the data, by
a rotation CORDIC:

1. θ = (φ + s·f) mod 65536.
2. x = rnd(g · 39797, 14) (g/K at two fraction bits, 39797 = round(65536/K),
   K = 1.6467602581), y = 0.
3. q = ((θ + 8192) >> 14) mod 4, z = θ - 16384·q read as a signed 16-bit
   number (-8192 to 8191). (x, y) is rotated by q quarter turns:
   q = 1 gives (-y, x), q = 2 gives (-x, -y), q = 3 gives (y, -x).
4. For i = 0 to 13: if z ≥ 0, x, y, z = x - (y >> i), y + (x >> i), z - A_i,
   else x, y, z = x + (y >> i), y - (x >> i), z + A_i, with arithmetic shifts
   and A_i = round(65536·atan(2^-i)/(2π)) (8192, 4836, 2555, 1297, 651, 326,
   163, 81, 41, 20, 10, 5, 3, 1).
5. c = (rnd(x, 2), rnd(y, 2)), 18-bit signed at the Q2.14 scale (with
   g = 65535 a component reaches ±65536, and x and y need 20 bits).

The coefficient path has 13 register stages, counted from the position at
the output of stage 5:

======= =================================================================
stage   contents
======= =================================================================
1       active set (g, φ, s) and f
2       θ and g
3       θ and g again
4       x = rnd(g·39797, 14), the signs of the vector after the quarter
        turn and iteration 0, and z
5       x and the two signs, the direction of iteration 1, and z after
        iterations 0 and 1
6       (x, y) after iterations 0 and 1
7 to 12 (x, y) after iterations 2 and 3 up to 12 and 13
13      c
======= =================================================================

After the quarter turn and iteration 0 the vector is (±x, ±x), with the real
part negative when θ bits 15 and 14 differ and the imaginary part negative
when θ bit 15 is set. From stage 5 on, the angle runs one stage ahead of the
vector and hands it the directions of its two iterations. After the
iterations up to i the angle lies within ±A_i, and up to six iterations the
vector stays below 262,105 (the gain of six iterations on the largest start,
159,186, plus the truncation of each iteration), so those registers are
narrower. The components of c stay within 65,541 and
their sum and difference within 92,689.

The data path then holds only the complex multiply (3 registers) and the
rounding (1 register):
Y_r = ssat(rnd(X_r·c_r - X_i·c_i, 14), 32767),
Y_i = ssat(rnd(X_r·c_i + X_i·c_r, 14), 32767). The saturation is symmetric,
since g can reach 4 and a rotation adds √2.

After a core reset the active parameters are the identity (g = 16384,
φ = 0, s = 0).

Parameter swap
~~~~~~~~~~~~~~

A parameter set received on ``prm_gain``, ``prm_phase`` and ``prm_slope``
with a one-cycle ``prm_load`` is held as pending. It becomes active at the
first bin of the next line whose count is 0, at the point where the
coefficient pipeline starts that bin, and never in mid-burst. A later
prm_load before the swap replaces the pending set. The coefficient pipeline
has 13 registers and takes the position at the output of stage 5, 14 slots
ahead of the correction's first register, so the swap happens 259 slots
after the line's first beat is registered at the pins. A prm_load registered
at the pins at least 2 cycles before the swap is used for that burst. The swap is
made at every line with count 0, good or bad, and simply keeps the active
set when no prm_load came.

Tap and outputs
~~~~~~~~~~~~~~~

The tap is t = ssat(rnd(X, n), 127) per component, with
n = ``cfg_tap_shift``, sent as ``tap_data`` with I in bits 7:0 and Q in
bits 15:8, and with ``tap_bin`` = k.
The tap leaves the pins 274 cycles after its input beat, 4 cycles ahead of
the corrected output of the same bin. Every FFT output slot that carries a
line sample gives one tap, with
tap_valid asserted for exactly one cycle, also for a bad line. ``tap_first``
marks the taps of a line with count 0, ``tap_last`` the tap of position 255,
``tap_error`` the taps of a bad line.

Every output slot of a good line gives one output beat with out_tvalid
asserted for exactly one cycle: out_tdata = {Y_i, Y_r}, out_tuser = k,
out_tlast on position 255.

Latency
~~~~~~~

=============================================== =========
path                                            registers
=============================================== =========
partition input register                        1
FFT feedback delays                             255
FFT butterfly and multiplier registers          17
correction multiply and rounding                4
partition output register                       1
top output register                             1
total, without gaps                             279
=============================================== =========

Latency is counted from an input beat at the top's ports to the output beat
of the same bin position (first beat to bin 0) and is the same on all four
channels by construction. The bound is 288 cycles. A gap inside a line adds
its length to the latency of the bins that are held by it.

Top ``azeq_top``
----------------

============== ===============================================================
unit           function
============== ===============================================================
accumulator    per bin, C_k = Σ X_k·conj(X_0) for k = 1, 2, 3 and
               P = Σ abs(X_0)² over an accumulated burst, in 5 banks
fit engine     fits each channel after an accumulated burst and publishes
               new parameters before the next burst but one
output stage   one register per output bit near the east edge, same depth on
               every channel
ring           shift register on ring_clk with capture and update
crossings      configuration and status cross by toggle handshake with held
               data, through ``azeq_sync``
============== ===============================================================

Accumulator
~~~~~~~~~~~

The taps of the four channels are registered at the top. Taps are aligned by
the equal latency of the channels, and the accumulator follows channel 0.
Accumulation starts at a channel-0 tap with tap_first set and tap_bin = 0
that finds the fit engine idle and fitting enabled. The burst then has 64
lines, counted by channel 0's tap_last. For each channel-0 tap the bank word
of bin tap_bin is read (port A), the products are added, and the sum is
written back (port B) three cycles later. The first line of the burst writes
the products without adding, so no clearing pass is needed. A bin normally
returns a line after its write. A bad line of one to three beats inside an
accumulated burst brings a bin back sooner: its read then takes the word from
before the write, and undefined data when it meets the write in the same
cycle. Such a burst has a line error and is not fitted, and the next burst's
first line writes without adding.

Cycles are counted from the one in which the tap registers hold a channel-0
tap:

===== ================================= =========================================
cycle registers that hold the tap        function
===== ================================= =========================================
0     tap registers                     bank read of tap_bin issued, taps checked
1     sample registers (64 bits)        the bank word leaves the macros
2     term and capture registers        cross terms and power, bank word
3     sum registers                     sum written to port B
===== ================================= =========================================

The sum has a register of its own before the write port. Hold repair pads the
macros' data pins, and behind an unregistered sum those delay cells made the
write data late.

For tap values x_k = (a_k, b_k):
C_k += (a_k·a_0 + b_k·b_0) + j(b_k·a_0 - a_k·b_0) and P += a_0² + b_0².
Since the tap saturates at ±127, each component of C_k is at most
64·2·127² = 2,064,512 in magnitude and fits 22 signed bits, and P fits 21
unsigned bits.

The 153 bits of a bin are packed into a 160-bit word across the five banks,
bank b holding bits [32b+31 : 32b]:

========= ========= ========= ========= ========= ========= ========= =======
C1_r      C1_i      C2_r      C2_i      C3_r      C3_i      P         zero
========= ========= ========= ========= ========= ========= ========= =======
[21:0]    [43:22]   [65:44]   [87:66]   [109:88]  [131:110] [152:132] [159:153]
========= ========= ========= ========= ========= ========= ========= =======

In every cycle of an accumulated burst, if any channel's tap_valid, tap_first,
tap_last or tap_bin differs from channel 0's, the burst has an alignment
error. A tap with tap_error on any channel gives it a line error. A channel-0
tap with tap_first and tap_bin = 0 before the 64th line has ended ends the
burst with an alignment error and starts a new one. A burst with an error is
not fitted and sets the sticky ``burst_error`` status. The alignment check
compares tap_valid in every cycle, and tap_first, tap_last and tap_bin in the
cycles where channel 0's tap_valid is set; tap_error counts with its own
channel's tap_valid. The engine counts as idle when it is neither busy nor
being started. It is busy from its start pulse through the cycle in which the
partitions register its prm_load. The accumulator starts the engine with a
one-cycle pulse in the cycle after the top's tap register holds channel 0's
64th tap_last. The engine is started only if fitting is still enabled when
the burst ends. Otherwise the burst is not fitted and sets no error. The last
write of the burst lands two cycles after that pulse, before the
engine's first read of the bins concerned. Both bank ports are disabled while
scan_en or test_mode is 1. A burst that starts
while the engine runs is not accumulated, so the banks never change under the
engine. In a steady stream the bursts therefore alternate: one is
accumulated, the next is fitted.

Fit engine
~~~~~~~~~~

When an accumulated burst ends without error, the engine copies the power
threshold and the smoothing shift n (8 when larger) and fits channels 1, 2
and 3 in turn. For each channel the bins are read with f running from -128 to
127 (bank address f mod 256). A bin is usable when P(f) ≥ 32 and
P(f) ≥ threshold. Its weight is w(f) = P(f) >> 5, at least 1.

The engine is a sequencer over a vectoring CORDIC of two iterations per
cycle, two multipliers of 24 by 22 bits and a serial multiply-accumulate,
whose accumulator also holds the remainder and quotient of a restoring
divider. The vectoring CORDIC takes (x, y) and a start angle z_0: if x < 0 it
negates both and starts at z = z_0 + 32768, else at z = z_0. z_0 is 0 except
in pass 3. Then for i = 0 to 15: if y ≥ 0,
x, y, z = x + (y >> i), y - (x >> i), z + A_i, else
x, y, z = x - (y >> i), y + (x >> i), z - A_i, with A_14 = 1 and A_15 = 0
after the table above. The angle is z mod 65536 and the magnitude x, which is
K times the true one. Sums that are wider than 22 bits are first shifted right
(arithmetic) by max(0, L - 22), where L is the bit length of the larger of
abs(x) and abs(y), and only their angle is used.

Pass 1, neighbour sum (2 cycles a bin). Over f = -127 to 127 with f and f - 1
usable, S = Σ C(f)·conj(C(f-1)). The coarse slope s_c is the angle of S. The
pair (127, -128) is not a neighbour, so no phase unwrapping is needed. The
pass also counts the usable bins and the adjacent usable pairs.

Pass 2, coarse phase (2 cycles a bin). Over usable f, D = Σ C(f)·ρ(m) with
m = ((s_c·f mod 65536 + 512) >> 10) mod 64, and
ρ(m) = (round(1024·cos(2πm/64)), -round(1024·sin(2πm/64))), which rotates by
-s_c·f to within 1/128 turn. The coarse phase φ_c is the angle of D.

Pass 3, residuals (9 cycles a bin). For every usable f the CORDIC gives the
angle a(f) and magnitude m(f) of C(f). The residual is
θ(f) = ((a(f) - s_c·f - φ_c) mod 65536) read as a signed 16-bit number, which
lies near zero even for offsets near half a turn. The pass sums
S_0 = Σw, S_1 = Σw·f, S_2 = Σw·f², T_0 = Σw·θ, T_1 = Σw·f·θ, M = Σm and
Q = ΣP, all exact.

The datapath shares its registers between the passes:

========================== ================================================
value                      held in
========================== ================================================
bin C(f), P(f)             the accumulator's capture registers, which hold
                           a bin for at least two cycles after its read
C(f-1) in pass 1           a register of the previous bin
θ(f)                       the CORDIC's angle, which starts in pass 3 at
                           z_0 = -(s_c·f + φ_c) mod 65536
S and D                    the two cross sums, cleared at the start of
                           passes 1 and 2
T_0 and T_1                the same cross sums, cleared at the start of
                           pass 3 and read by the solver
S_0, S_1, S_2, M, Q        the moment sums; Q is added as the bin arrives,
                           the others when its angle is done
products                   two halves per multiplier, added where the
                           product is used, one cycle after the operands
========================== ================================================

A channel is fitted only if it has at least two usable bins, one adjacent
pair of them, and 4·M·65536 ≥ Q·107922 (Σ abs(C) ≥ Σ P / 4, with
107922 = round(65536·K)). Otherwise its state stays as it is and its
``fit_skip`` status bit is set. Two usable bins make the determinant positive
and Q at least 32.

For a fitted channel, with det = S_0·S_2 - S_1² and rdiv the quotient rounded
half away from zero and saturated to 16 signed bits:

* slope s_m = (s_c + rdiv(S_0·T_1 - S_1·T_0, det)) mod 65536,
* phase φ_m = (φ_c + rdiv(S_2·T_0 - S_1·T_1, det)) mod 65536,
* gain g_m = min(65535, (Q·107922 + 2M) div (4M)), the inverse of the
  amplitude ratio Σ abs(C)/Σ P in Q2.14.

The measured imbalance is X_k(f) ≈ A·exp(j2π(φ_m + s_m·f)/65536)·X_0(f), so
the relative correction of channel k is (g_m, -φ_m, -s_m), modulo one turn for
the phase and slope.

Smoothing and composition
~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel k = 1, 2, 3 keeps its relative correction as a smoothed state
of 24 bits per parameter (8 fraction bits beyond the 16 bits driven). After a
core reset the state is the identity (16384·256, 0, 0). With v the new
relative value shifted left by 8:

* gain: d = v - p, p += d >> n (arithmetic);
* phase and slope: d = (v - p) mod 2^24 read as signed 24 bits,
  p = (p + (d >> n)) mod 2^24.

So the state does not stall short of its target: a step of 200 LSB at n = 6
settles within 1 LSB. The driven 16-bit value is (p + 128) >> 8, saturated at
65535 for the gain and taken modulo 65536 for phase and slope.

The results of channels 1 and 2 wait in a register each until channel 3 is
solved. Channel 3's result is read from the solver's outputs, which hold it
until the next fit, and all three states are then updated in consecutive
cycles by one shared smoothing step.

The parameters published to the partitions are composed after smoothing, so a
common correction leaves the balance between channels unchanged:

* channel 0: the ring's manual set if manual mode is on for it, else the
  identity (16384, 0, 0);
* channel k = 1, 2, 3 in manual mode: the ring's manual set;
* otherwise: gain min(65535, rnd(g_k·g_0, 14)), phase (φ_k + φ_0) mod 65536,
  slope (s_k + s_0) mod 65536, from the smoothed state of k and the published
  set of channel 0.

All four sets are published together, with one prm_load on every partition
in the same cycle, after every fit and after every configuration received
from the ring, so that a change of channel 0 reaches all four channels in the
same burst. Channel 0's set and the manual sets are read from the core's
configuration register as it stands. That register changes only at the edge
that signals a received configuration, which restarts the publish, so a set
is never composed from old and new values.

Fit schedule
~~~~~~~~~~~~

=============================================== ============ ===============
step                                            per channel  three channels
=============================================== ============ ===============
pass 1, 256 bins at 2 cycles                    520          1,560
coarse slope angle                              11           33
pass 2, 256 bins at 2 cycles                    520          1,560
coarse phase angle                              11           33
pass 3, 256 bins at 9 cycles                    2,317        6,951
products, divisions and gain                    272          816
start, state update, composition and hand-off                22
total                                                        10,975
=============================================== ============ ===============

The engine runs the same schedule for every channel, skipped or not, so a
fit takes 10,975 cycles from the start pulse to the cycle in which the
partitions register prm_load, and up to 10,992 when a configuration arrives
in its last 18 cycles. All three smoothed states change together at the end
of the fit. A publish takes 18
cycles from its request to prm_load, and a request that arrives in that time
restarts it, so one prm_load then carries both. The quotient rdiv(n, d) is
floor((2·abs(n) + d) / (2d)) with the sign of n, saturated to -32768 and
32767.

The worst case, from the last tap of the accumulated burst to new parameters
registered at all four partitions, must be at most 12,288 cycles, three
quarters of the shortest burst (64 x 256 cycles). The engine records the
count of its last fit in the ``fit_cycles`` status field.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration (tap shift, power threshold, smoothing shift, fit enable,
manual mode and manual sets) is written through the ring and crosses to the
core by a toggle handshake with held data. The status (sticky errors, fit
results and the published parameter sets) crosses back the same way. Both
protocols and the register map are in the interface description.

Resets
~~~~~~

A reset of the core alone clears the datapath, the accumulator, the fit state
and the smoothed state, returns the active parameters of every partition to
the identity, and the core asks the ring for a fresh copy of the
configuration. Until it arrives the core uses the defaults. The request is a
level that is asserted from reset until a configuration has been received, so
a reset of any length is seen by the ring. A core reset also clears the
sticky bits, fit_skip, fit_count and fit_cycles, and returns the published
sets to the identity. The first status snapshot after a core reset holds this
cleared status.

A reset of the ring alone returns the ring registers to their defaults, and
the core receives the defaults through the normal update handshake, after any
configuration transfer that was in flight.

Each of the two handshakes between the clock domains is cleared by the reset
of the side that receives its data: the configuration handshake by a core
reset and the status handshake by a ring reset. A reset of the sending side
leaves its handshake as it is, so a word that was sent before the reset is
still taken whole, and a word that the sender loads as its reset arrives is
never sent. A core reset withdraws a configuration transfer in flight, and
the request then brings the configuration again, without status_clear, whose
clear the reset has done. A ring reset withdraws a status transfer in flight.

The status snapshot is not reset. A status read returns 0 after a ring reset
until the first snapshot arrives, also while the core is in reset. While the
core is in reset, and until its first snapshot after the reset has reached
the ring, a status read otherwise returns the last snapshot that the core
published before the reset. A snapshot is published one core_clk cycle after
it is loaded, and reaches the ring within four ring_clk cycles, so a read in
that time returns the snapshot before it.

While the logic behind a port is in reset, the port accepts nothing: input
beats are dropped, outputs hold TVALID low and ring_so holds 0. An input beat
or ring access in the first cycle after a reset ends is taken normally.

Floorplan
---------

The top is a rectangle of 3,679.20 x 2,162 um (1.70:1). The four partitions
(2,655.84 x 498 um each) are stacked from south (``u_chan0``) to north
(``u_chan3``) against the west side, with plain channels of 30 um between
them. East of a 110 um gap, the column (about 850 um wide) holds the stack of
the five banks (Bank stack, below), the accumulator registers, the fit engine,
the output registers of each channel at the height of its partition's output
pins, the ring and its crossings, and the core reset
synchronizer at mid-height of the partition stack on its west edge, so that
the partitions' reset pins lie within about 1.2 mm of it. The ring's cells
stay on one side of the bank stack, with their clock gates, so that no gated
ring_clk net crosses a bank. Placement puts them beside the core logic that
reads the configuration and writes the status, and those that it leaves on
the smaller side of the lowest bank's halo join the middle height of the
larger side. A margin of 40 um on
the west and south sides carries the clock trunks, port buffers and input
buffers.

The outline follows from the synthesized area. The partition holds about
28,800 cells and the top's own logic about 27,300, so about 56,100 unique
cells and 142,400 with the partition placed four times. Placement and routing
add port, clock, repair and hold buffers, ties and antenna diodes, and the
routed design holds about 171,300 cells beside the 13 SRAMs, against the first
estimate of 19,000, 15,000 and 91,000. Release 1.1 held 33,400 and 31,600
synthesized and 198,500 routed cells. The unit sizes are in the run records
(size and area records).

The FFT word width does not set this size. In the partition the three twiddle
multipliers with their tables (11,600 cells), the coefficient CORDIC (4,900)
and the correction multiply (5,300) hold about 75% of the cells, against
about 6,600 for the butterflies and delays, whose flip-flops hold most of
their area. A width of 14 bits saved only 7% of the cells of release 1.0,
cost about 12 dB of noise at the FFT output and lost the single-tone skip of
the fit, so W stays at 16. At the top the fit engine (about 20,100 cells) and
the accumulator (about 5,200) hold most of the logic.

At 53% the partition's core is 1.30 mm², and a height of 498 um is the one at
which the top, with its column at 52%, comes out at 1.70:1. The outline is
fixed at RTL freeze and is a sign-off goal of both levels.

Input streams enter on the west edge, each at its partition's input pins,
and output streams leave on the east edge at the height of their partition.
The ring and test ports are on the south edge, under the east column, and
core_clk enters at the southwest corner.

Each partition places its two macros R0 side by side along its north edge,
pins facing south. The strip under the macros holds two regions, which share
it in proportion to their cell area: stages 1 and 2 at the west end, then
stages 3 and 4 with the first twiddle multiplier. Stages 5 to 8, the other two
multipliers, the coefficient path, correction, tap and output registers lie
east of the macros. No region may exceed 65% at placement.

Utilization is the synthesized cell area with scan flip-flops plus the macro
area, over the placeable core: 53% in the partition and 52% at the top. At the
top the placeable core is the east column alone, and the margins, the gap west
of the column and the north and east strips are blockages where only port
buffers, clock buffers and repeaters may go. The top's own logic is fenced
into the column before every legalization, since the placer's soft blockages
steer only global placement.

Bank stack
~~~~~~~~~~

The five banks (``u_acc/u_bank0`` to ``u_acc/u_bank4``, 702.83 x 136.97 um)
stand against the column's west edge in one stack, ``u_bank0`` lowest. Every
bank is placed R0, with its pins on its south edge, and a logic band of 60 um
lies under each bank above the first, so every bank faces a band of its own.
``u_bank0`` faces the open column below the stack. The stack is
5 x 136.97 + 4 x 60 = 924.85 um high, and its middle is at the core's
mid-height, where the taps of all four partitions meet.

A bank closes Metal1 to Metal4 over its whole area, so a net in a band can
leave it only along the band, on Metal3 and Metal5, and the band's ends take
every such net. Release 1.3 first stacked the banks in pairs, ``u_bank0`` and
``u_bank2`` flipped (MX) under ``u_bank1`` and ``u_bank3``, each pair facing
one shared band of 60 um, with 40 um between the pairs and ``u_bank4``
flipped on top. A shared band
carried the pins of both banks and the logic that feeds both, and its ends
overflowed the top's global routing whenever the placement shifted: tied
spare resets, keep-outs on the banks' halos and the partition's other stagger
each overflowed the band between ``u_bank0`` and ``u_bank1`` (run record
Release 1.3: spare cells and the metal-only change). The same floorplan with
the reset tree below overflowed by 2,509 tracks, 36 edges beyond their free
tracks, tightest at that band's west end (build of commit 2c9ec36). The sharing, not the band's
width, is the cause. A shared band of 90 um moved the overflow to the other
pair's band and raised it to 3,285 tracks, while a band of 60 um for each
bank brought it to 359 tracks with no edge beyond its free tracks:

==================================== =============== ====================== ========================
floorplan, top only                  Metal3 setting  overflow (tracks)      edges beyond free tracks
==================================== =============== ====================== ========================
pairs, shared band of 60 um          0.3             2,509                  36
pairs, shared band of 90 um          0.3             3,285                  not recorded
one band of 60 um a bank             0.3             359                    none
pairs, shared band of 60 um          0.5             4,889                  63
pairs, shared band of 90 um          0.5             6,002                  not recorded
one band of 60 um a bank             0.5             913                    none
==================================== =============== ====================== ========================

The rows are, in order, the build of commit 2c9ec36, trial-top-band90,
trial-top-r0, trial-top-band-old-m3, trial-top-band90-m3 and trial-top-r0-m3.
The trials ran on the partition views of base-2, whose partition the
release keeps. The Metal3 setting is the
share of Metal3's tracks that global routing takes off its capacity, 0.3 at
the top and 0.5 in the partition. ``make band-test`` runs the trial with Metal3 at 0.5 on both floorplans with
the same partition views and spare settings, and fails unless only the pairs
overflow in the bank stack. On base-3, the layout of the release, the top's
global routing ends with 808 tracks over capacity and no edge beyond its free
tracks.

Reset distribution
~~~~~~~~~~~~~~~~~~

In the partition, ``core_rst_n`` and ``scan_en`` each reach about 4,100 and
2,600 pins. Each gets a tree of planned levels of fanout 8, built as the top's
is (below), in place of the chains and inverter pairs that the repairs put on
them: ``sg13g2_buf_1`` leaves under ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``
for the reset, whose nets above the leaves are trunks, and ``sg13g2_buf_2``
leaves for the scan enable.

The synchronized core reset drives the ``core_rst_n`` pins of the four
partitions and about 3,050 reset pins of the top's own registers. The
synchronizer's two flip-flops and the test bypass multiplexer behind them are
kept in two rows at the column's west edge, nearest the mean height of the
partitions' reset pins. A buffer beside the multiplexer
(``partition_reset_branch``, placed as ``sg13g2_buf_8``) drives the
partitions' pins alone, so that they are not hung deep in the top's tree.
Unlike the tree's buffers it is not kept from the repairs, which may resize it
and buffer its net.

The top's own loads get a tree of planned levels, which the flow builds at
placement, before any timing repair:

========== ================== ============================================
level      cell               loads
========== ================== ============================================
0, leaves  ``sg13g2_buf_4``   at most 8 register reset pins, the fanout
                              limit
1          ``sg13g2_buf_8``   at most 8 leaves
2          ``sg13g2_buf_16``  at most 8 buffers of level 1
3, root    ``sg13g2_buf_16``  the buffers of level 2
========== ================== ============================================

Each level splits its loads into near-equal groups by cutting along the
longer side of their spread, and places each buffer at the middle of its
group. The root therefore stands at the middle of the top's loads, and the
synchronizer reaches it from the column's edge over one net. The root's net
and the nets above the leaves are kept on Metal4 to TopMetal1, as clock trunks
are, and the tree's buffers and nets are dont-touch, so that the repairs
neither resize nor restructure them. On base-3 the tree has 382 leaves, 48
buffers on level 1 and 6 on level 2 for 3,052 loads.

Left to the timing repairs, the net carried about 650 to 700 buffers in
chains. In release 1.3's first hand-off the top's worst recovery path ran
through 25 of them and kept +0.003 ns at sign-off, and it moved by tenths of a
ns with small changes of the placement. The tree fixes the depth at four
buffers. It aims at 0.1 ns or more of recovery slack at sign-off, so that a
metal-only change or a spare flip-flop's load cannot take the slack below 0.
A spare flip-flop that the change takes keeps its reset where it is already on
this reset, because a ninth load on a leaf would break the fanout limit. On
base-3, on sign-off's extraction (the flow's reset tree reports):

============================================== ================== =================
synchronized core reset                        slow               fast
============================================== ================== =================
insertion delay from the multiplexer's output  1.101 to 1.489 ns  0.465 to 0.651 ns
recovery slack                                 +3.774 ns          +5.622 ns
removal slack                                  +1.846 ns          +0.651 ns
============================================== ================== =================

Sign-off's own figures are recovery +3.777 ns at the slow corner and +5.622 ns at the fast one, removal +1.844 ns and +0.651 ns, on the paths from ``u_core_reset_sync`` through the tree (sign-off-top-12).

Clock skew at the top
~~~~~~~~~~~~~~~~~~~~~

The tree builder holds the top's own registers to a spread of 0.15 ns on its
estimates, but on the routed wires they spread further, and judged flat with
the partitions' registers among them the skew reached 0.773 ns on the bank
stack above, over the 0.7 ns limit (trial-top-r0). The top's early leaves are
therefore lifted on the routed wires, after the partitions' balance. Every
leaf driver of the top whose earliest register arrives more than 0.45 ns ahead
of the top's latest register, in the router's extraction, gets a
``sg13g2_buf_4`` in front of its clock input, halfway to its driver. The nets
are routed again and the clock pins repaired behind each round, for up to 12
rounds. The partitions' registers and the SRAM clock pins are not lifted. The
target of 0.45 ns is set so that the flat skew, with the partitions'
registers inside the top's spread, stays within 0.6 ns.

The lift is made on routed wires only. A first form on the global-route
estimate read the top's spread twice as wide as the routed wires do and would
have added buffers to 380 of the 435 leaf drivers, so it was stopped
(trial-top-r0-lift). Judged flat at the slow corner, on the flow's own
extraction made as sign-off makes it:

=========================================== ================ ===================
layout                                      flat skew, slow  run
=========================================== ================ ===================
output hold pad 0.35 ns, no lift            0.773 ns         trial-top-r0
output hold pad 0.15 ns, no lift            0.691 ns         trial-top-r0-pad15
output hold pad 0.15 ns, lift to 0.45 ns    0.572 ns         trial-top-r0-lift
base-3                                      0.486 ns         checks-own-base-3
=========================================== ================ ===================

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a late fix of the logic can
be made in the metal layers alone and still find a gate within a short wire
of the logic that it changes. A layout stage places the groups after global
placement, and the scan chains are stitched after it. Every group contains
one of each cell below and the tie cells for their inputs:

====================== ===== =================================================
cell                   count used as
====================== ===== =================================================
``sg13g2_inv_2``       1     inverter
``sg13g2_buf_2``       1     buffer, or relay on a long wire
``sg13g2_nand2_1``     1     NAND2
``sg13g2_nor2_1``      1     NOR2
``sg13g2_a21oi_1``     1     AND-OR-invert, or NAND2 with one input tied, or
                             NOR2 with two inputs joined
``sg13g2_o21ai_1``     1     OR-AND-invert, or NAND2 with one input tied
``sg13g2_xor2_1``      1     XOR
``sg13g2_xnor2_1``     1     XNOR, or inverter with one input tied
``sg13g2_mux2_1``      1     multiplexer, or AND with one input inverted
``sg13g2_sdfrbpq_1``   1     register with reset, on a scan chain
``sg13g2_tielo``       3     ties of the 20 inputs
====================== ===== =================================================

The kit has no OR-AND gate without the inversion, so the groups carry the
inverting AND-OR and OR-AND forms.

The groups stand on a staggered lattice over the level's placeable area,
which is the core in the partition and the column at the top. Rows are at
most 225 um apart and columns at most 260 um, each pitch shortened so that a
whole number of them spans the area, and the rows alternate between offsets of
a quarter and three quarters of a column (the other way round in the
partition, where the first order grew the layout's repairs by 4,065 um² and
missed the area goal). A lattice point within 10 um of a macro is dropped. Where the macros
break the lattice, a register that lies beyond 150 um of every group gets a
group of its own at its place.

At the top a group is also placed beside the line count pins (``line_count``
and ``sync_*``) of each partition, 15 um inside the column's west edge at the
mean height of those pins, where a fix to the burst position lands. A
partition input presents about 75 fF in the partition's timing views, and a
group's ``sg13g2_buf_2`` drove two of them at up to 0.77 ns of transition, so
it cannot drive four. These four groups therefore also carry a strong buffer
(``sg13g2_buf_8``) for a partition's pins and a second ``sg13g2_buf_2`` to
relay a signal on to the next partition.

The inputs of the spare gates and the data input of the spare flip-flop are
tied low, through ``sg13g2_tielo`` cells of at most eight loads each. The
spare flip-flop is joined to the core_clk net before the clock tree is built,
so the tree builder makes it a leaf of the tree. Its scan enable is
``scan_en``, and it is stitched into a core_clk chain like any other
flip-flop. The spare gates, their ties and the tie nets are dont-touch, so
that the repairs neither resize nor remove them. The spare flip-flops are
not, because the clock tree builder must connect them.

A spare flip-flop takes the reset of the nearest register on its clock, but
never the raw reset of a reset synchronizer, which would make it a crossing of
its own. The spares stage finds a synchronizer by its structure, a flip-flop
whose data input is tied to 1 and whose output feeds a second flip-flop on the
same reset, with that reset coming from an input port through buffers alone.
Every net of that port's buffer tree is kept off the spare flip-flops. Where the nearest register is on
such a net, the spare takes the reset of the nearest other register within
150 um, and without one the stage stops.

A spare is used when one of its data inputs is off its group's tie or when
its output drives a load. Its clock, reset, scan enable and scan input are
connected from the start and do not count, and neither does a spare
flip-flop's output on its own scan chain. The ECO stage takes as free only the
spares that are free by this rule in its start database, so a later change
keeps off the spares of an earlier one.

The partition's layout holds the spares below (report ``spares.rpt`` of the
spares stage). Utilization counts the standard cells and macros inside the
placeable area, and the spare share is taken of the area of the standard
cells in the placeable area at global placement.

======================================= ===================== =====================
figure                                  ``azeq_chan``         ``azeq_top``
======================================= ===================== =====================
groups                                  30                    47
groups beside the partition pins        none                  4
groups added beyond the lattice         3                     10
spare cells, ties included              390                   619
spare cell area                         5,443.2 um²           8,658.3 um²
standard cells at global placement      519,920 um²           543,347 um²
spare share of the standard cells       1.05%                 1.59%
utilization without spares              54.69%                55.91%
utilization with spares                 55.11%                56.39%
farthest register from a group          144.9 um              148.7 um
======================================= ===================== =====================

The top's figures are those of base-3. Its five banks leave registers beyond
the reach of the lattice, which take groups of their own, and its four groups
beside the partition pins carry two more cells each. Of the top's final
standard-cell area (575,011 um²) the spares take 1.51%. Each placement of the
partition carries its own 390 spare cells.

Clock structure
---------------

core_clk enters at the southwest corner into one root buffer, placed beside
the port before the tree is built, so that the root's wire meets the clock
transition limit. The tree builder builds the rest, and the floorplan's
planned fishbone is not laid by hand. As built, one branch runs up the west
margin to the four partition clock pins, at mid-height of each partition's
west edge, and another runs east along the south margin to the column and up
into it. Inside a partition the trunks run on Metal4 and Metal5 and feed local
trees.

The partitions are balanced against the top's own registers, judged flat. A
partition's registers arrive at the late arrival of its clock pin plus its
timing views' minimum and maximum clock tree paths at that pin's slew, times
the late cell derate of 1.11. The middle of that spread is brought to the
middle of the top's own late arrivals by balancing buffers in front of the
partitions' pins where they come early, or in front of the top's branches
where they come late.
This is done after the tree is built, after global routing, and once more on
extracted wires after detailed routing, where buffers that the estimates
called for are taken out again, since the global-route estimate reads the
top's own tree about 0.23 ns late. At the top the early leaves are lifted
after that (Floorplan, Clock skew at the top). Every clock network pin is held
by the tree, and by its repair on extracted wires, to 0.314 ns in the
router's extraction in the partition: the 0.4 ns limit less 0.02 ns, over the
1.21 ratio by which sign-off's maximum-RC extraction read clock pins slower in
the layouts of release 1.0. The top's correlation with sign-off read that
ratio at up to 1.25, so the top holds its clock pins to 0.304 ns. The ring's
registers are kept on one side of the banks with their clock gates (Floorplan).
Each clock gate of the top stands at the centroid of the registers that it
clocks, where global placement had put most of them beside the logic of their
enables, up to 690 um away, and a far gate's registers arrived late enough to
have every other leaf lifted. A buffer that the routed repair puts behind a
gate stands the least trunk length (40 um) off it.

Trunks (all nets but leaf nets) are routed at double width and double spacing, with at
least 90% of each trunk's length on Metal4 and above. Insertion delay is at
most 5.1 ns from the clock port and skew at most 0.7 ns over all core_clk
registers, judged flat.

Power grid
----------

Partitions use Metal1 rails and TopMetal1 vertical straps, with the supply
pins on TopMetal1, and Metal5 horizontal straps over the macros, where they
cross the macros' Metal4 supply pins. Metal5 straps over the standard cells
were tried and dropped: joined to the rails along their length, they put via
stacks through Metal2 to Metal4 every 37.8 um, and global routing overflowed
by about 31,000 tracks. The top uses TopMetal1 straps in its own area, Metal5
straps over its banks, and the chip grid on TopMetal2, which joins the
partitions' TopMetal1 pins. Partition signals route on Metal1 to Metal5 and
top signals up to TopMetal1. The 3% static IR limit is shared as 2.0% inside
the partition and 1.0% at the top.

Timing
------

The period is 7.142 ns. Setup uncertainty is 0.2 ns and hold uncertainty
0.05 ns in every mode. The late derate is 1.11 on cell delays (5% OCV plus a
6% end-of-life derate, macros included) and 1.05 on nets, and the early derate
0.95 on both. Setup is closed at the slow corner and hold at slow and fast.
Maximum transition is 0.8 ns on data and 0.4 ns on clocks. Top inputs have
2.9 ns of input delay and outputs 3.6 ns of output delay, counted from the
mean clock arrival at the port registers. Ring ports have 20 ns in every mode,
and every port has 20 ns in shift mode. Every input is driven by
``sg13g2_buf_4`` and every output loads 10 fF.

The partition's own budgets count from the top: ``in_*`` get 3.4 ns of input
delay (2.9 ns outside plus the top's port buffer and wire), other inputs
3.0 ns, and outputs 3.5 ns.

A register-to-register stage holds about 5.45 ns of underated logic
((7.142 - 0.2 - 0.34) / 1.11 - 0.45), so every multiply is split over at
least two registers, and the SRAM read data (5.8 to 6.0 ns after the clock
with the derate) go straight into their capture registers. Those registers
are set beside the read-data pins after global placement, and any buffer that
the placer put between pin and register is taken out: left where the placer
pulled them, toward the logic they feed, they got strings of buffers and
missed setup by up to 0.65 ns.

The layout flow estimates and extracts wires with the resistance of the
kit's technology LEF (20 ohms a cut on Via1 to Via4), not the platform's wire
model, whose vias are ten times lower. Its final timing, the partition's
timing views and the package's constraints are taken on sign-off's own
extraction of the written DEF, the open extractor on the kit's rules with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The
repairs inside the router time on the router's own extraction, which reads
about 7% more capacitance, with margins from the correlation of the two with
sign-off. The top's repair after routing holds data slew to 0.625 ns there,
the 0.7 ns margin over the ratio of 1.12 by which sign-off read the top's data
transitions slower, and its clock tree is evened out to 0.22 ns at the slow
corner, since register clock pins must stay under 150 ps at the typical
corner. After routing, the top's register clock pins are held to 0.18 ns at
the slow corner in the router's extraction. A register clock pin reads about
0.765 of that figure at sign-off's typical corner, so 0.18 ns gives about
138 ps. A leaf of the accumulator's term registers, stretched across two
bands, read 0.225 ns there and 172.2 ps at sign-off on base-2.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop but the later stages of the banked delays
(1,520 registers in the partition), which stay plain flip-flops. Each bank is
a set of shift registers, one for each bit, so the chain enters a row at its
first stage, a scan flip-flop, and runs on through the row's data path to its
last stage before it goes to the next scan input. Shifting the bank shifts the
chain, with the bank's gate open in scan shift. The partition has 5 chains
(``scan_in[4:0]``, ``scan_out[4:0]``). The top has 26 chain ports: bits 5k to
5k+4 carry the chains of partition k, bits 20 to 24 the top's core_clk
chains and bit 25 its ring_clk chain. Every chain stays in one clock domain,
holds at most 1,000 flip-flops and never ends on a synchronizer's first
stage or on a register without reset, whose scan output would be unknown
after reset. Clock gates are ``sg13g2_slgcp_1`` behind ``azeq_clock_gate``, with
the test enable on scan_en; larger groups get buffers after the gate.
