Rosefinch-AZEQ interface
========================

This is what is seen at the ports and registers of ``azeq_top`` and of the
hardened partition ``azeq_chan``. The function behind it is in the
specification (Rosefinch-AZEQ specification).

Top ports
---------

================================== ===== ====== =========================================
port                               dir   edge   function
================================== ===== ====== =========================================
``core_clk``                       in    west   core clock, 140 MHz, lowest west position
``core_rst_n``                     in    south  core reset, low, asynchronous assert
``inN_tdata[31:0]`` (N = 0 to 3)   in    west   I in bits 11:0, Q in bits 27:16, other bits ignored
``inN_tvalid``                     in    west   beat valid; no TREADY
``inN_tlast``                      in    west   last beat of a 256-beat line
``outN_tdata[31:0]``               out   east   I in bits 15:0, Q in bits 31:16
``outN_tvalid``                    out   east   beat valid, one cycle per bin; no TREADY
``outN_tlast``                     out   east   bin position 255 (last beat of the line)
``outN_tuser[7:0]``                out   east   natural Doppler bin index k
``ring_clk``                       in    south  ring clock, 20 MHz, asynchronous
``ring_rst_n``                     in    south  ring reset, low, asynchronous assert
``ring_si``                        in    south  ring serial in
``ring_so``                        out   south  ring serial out, bit 0 first
``ring_shift``                     in    south  shift enable
``ring_capture``                   in    south  capture enable
``ring_update``                    in    south  update enable
``scan_en``                        in    south  scan shift; 0 in function
``test_mode``                      in    south  bypasses the reset synchronizers; 0 in function
``scan_in[25:0]``                  in    south  chain inputs (see the specification)
``scan_out[25:0]``                 out   south  chain outputs
================================== ===== ====== =========================================

The four input streams carry the same TVALID in every cycle, and the same
TLAST except for a framing error on one channel, which is handled as the
specification's Line count reload describes. outN_* show the partition's
outputs one cycle later, and read 0 while the core is in reset. All stream
ports are timed to core_clk and all ring ports to ring_clk.

Partition ports
---------------

Every partition input and output is registered next to its pin, except
``core_rst_n``.

========================== ===== ====== ======================================================
port                       dir   edge   function
========================== ===== ====== ======================================================
``core_clk``               in    west   core clock, mid-height
``core_rst_n``             in    east   synchronized core reset from the top, not pin-registered
``in_tdata[31:0]``         in    west   as inN_tdata
``in_tvalid``              in    west   as inN_tvalid
``in_tlast``               in    west   as inN_tlast
``out_tdata[31:0]``        out   east   corrected bin, I in 15:0, Q in 31:16
``out_tvalid``             out   east   one cycle per bin of a good line
``out_tlast``              out   east   bin position 255
``out_tuser[7:0]``         out   east   bin index k
``tap_valid``              out   east   one cycle per tap, for good and bad lines
``tap_data[15:0]``         out   east   I in 7:0, Q in 15:8, each saturated to ±127
``tap_bin[7:0]``           out   east   bin index k
``tap_first``              out   east   tap of a line with line count 0
``tap_last``               out   east   tap of position 255
``tap_error``              out   east   tap of a bad line
``prm_gain[15:0]``         in    east   gain, unsigned Q2.14
``prm_phase[15:0]``        in    east   phase, fraction of a turn
``prm_slope[15:0]``        in    east   slope, fraction of a turn per bin
``prm_load``               in    east   one cycle: capture prm_* as the pending set
``cfg_tap_shift[3:0]``     in    east   tap shift n
``sts_line_error``         out   east   one cycle at the end of a bad line
``line_count[5:0]``        out   east   line count modulo 64 at the input
``sync_count[5:0]``        in    east   line count to load
``sync_load``              in    east   one cycle: load sync_count into the line count
``scan_en``                in    east   as at the top
``test_mode``              in    east   as at the top
``scan_in[4:0]``           in    east   chain inputs
``scan_out[4:0]``          out   east   chain outputs
========================== ===== ====== ======================================================

Partition outputs outside a beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east output registers load in every cycle, whether a beat or a tap leaves
or not, so every output has a defined value in every cycle. While out_tvalid
or tap_valid is low, its data show the slot that the pipeline holds:

=========================================== ==================================================
output                                      value while its valid is low
=========================================== ==================================================
``out_tdata``                               the corrected slot in the last correction
                                            register, computed as for a beat: the slot of a
                                            bad line, of an empty slot or of a slot still
                                            draining, times the coefficient of its position
``out_tuser``                               the bin of that slot's position
``out_tlast``                               0
``tap_data``                                the tap of the slot in the FFT output register,
                                            with the tap shift registered at the pins in the
                                            cycle before
``tap_bin``                                 the bin of that slot's position
``tap_first``, ``tap_last``, ``tap_error``  0
=========================================== ==================================================

In a stall, out_tdata, out_tuser and tap_bin hold, while tap_data is formed
again in every cycle, so a change of cfg_tap_shift shows during the stall. A
beat or tap whose slot a stall holds is sent once, in the cycle after the
advance that moves the slot on.
Empty slots enter the FFT with zero data and pass the butterflies, twiddle
multipliers and correction like samples. Each stage, twiddle multiplier and
the correction counts the position of its output slot, one up per slot and
back to 0 with a line's first sample.

A reset of the partition clears every register at once, asynchronously, so
every output reads 0 from the moment core_rst_n falls until the first rising
edge of core_clk after it rises. A pulse of core_rst_n that no rising edge
meets resets the partition as a longer one does. After a reset the feedback
delays, pipeline registers and position counters hold zero and the last
position of the framing is 255, so the first slot has position 0. The
active and pending parameter sets hold the identity.

``scan_out`` is 0 while core_rst_n is low. In function mode, outside reset,
it shows the registers that end the chains once they are stitched in the
layout (the RTL ties it to 0), so its value is not defined there.

Register ring
-------------

The ring is one shift register of 452 bits on ring_clk. ``ring_shift``,
``ring_capture`` and ``ring_update`` are sampled at each rising edge of
ring_clk, and one action is taken per edge, in this order of priority:

1. capture: bits 0 to 226 are loaded with the configuration register and bits
   227 to 451 with the latest status snapshot;
2. shift: every bit moves down by one, ring_si enters bit 451, and ring_so,
   which is the register's bit 0, shows the next bit;
3. update: the configuration register is loaded from bits 0 to 226 and sent to
   the core.

So a host shifts a new value in with bit 0 first, and reads the captured value
out with bit 0 first. ring_so is 0 while the ring is in reset.

Configuration (read and write)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ======================= ======= =====================================
bits                  field                   default function
===================== ======================= ======= =====================================
3:0                   ``tap_shift``           4       tap shift n of every partition
24:4                  ``power_threshold``     0       P(f) below this gives no weight
28:25                 ``smooth_shift``        2       smoothing shift n (8 if larger)
29                    ``fit_enable``          1       accumulate and fit
33:30                 ``manual_enable[3:0]``  0       bit k: channel k takes its manual set
34                    ``status_clear``        0       1: clear the sticky status bits
35+48k+15 : 35+48k    ``manual_gain_k``       16384   manual gain of channel k, Q2.14
35+48k+31 : 35+48k+16 ``manual_phase_k``      0       manual phase of channel k
35+48k+47 : 35+48k+32 ``manual_slope_k``      0       manual slope of channel k
===================== ======================= ======= =====================================

k runs from 0 to 3, so the manual sets take bits 35 to 226.

Status (read only)
~~~~~~~~~~~~~~~~~~

======================= ===================== ==========================================
bits                    field                 function
======================= ===================== ==========================================
230:227                 ``line_error[3:0]``   sticky: channel k saw a bad line
231                     ``align_error``       sticky: an accumulated burst had an alignment error
232                     ``burst_error``       sticky: an accumulated burst was not fitted
235:233                 ``fit_skip[3:1]``     last fit: channel k was not fitted
243:236                 ``fit_count``         fits completed, modulo 256
259:244                 ``fit_cycles``        cycles of the last fit, saturated at 65535
260+48k+15 : 260+48k    ``prm_gain_k``        gain last published to channel k
260+48k+31 : 260+48k+16 ``prm_phase_k``       phase last published to channel k
260+48k+47 : 260+48k+32 ``prm_slope_k``       slope last published to channel k
======================= ===================== ==========================================

fit_cycles counts core_clk cycles from the engine's start pulse, which is the
cycle after channel 0's last tap of the accumulated burst is registered at
the top, to the cycle in which the new parameters are registered at the
partitions' pins, both included.

Crossings
---------

Configuration. An update copies the configuration part of the shift register
into the configuration register, and the ring toggles its publish flag at the
next ring_clk edge. The flag crosses to the core through ``azeq_sync``. The
core, seeing the flag differ from its acknowledge, copies the held
configuration register, toggles its acknowledge, and publishes new parameter
sets to the partitions. A transfer is in flight from the edge that loads the
configuration register until the ring has seen the acknowledge come back, and
the ring keeps the register unchanged all that time. The core also holds a request level,
asserted from core reset until a configuration has been received; the ring
answers it with a new transfer of the configuration register after one
ring_clk cycle with no transfer in flight. An update copies the shift
register when its transfer starts, at once when the ring is idle and
otherwise when the acknowledge returns; a second update while one waits
merges into it. The status_clear bit travels with the transfer that its
update caused, and the ring's copy returns to 0 once that transfer is
acknowledged or withdrawn.

Status. The core copies its status into a held snapshot whenever the
previous snapshot has been acknowledged, and toggles its status flag at the
next core_clk edge. The ring copies the snapshot into its own status register
when the synchronized flag changes, and then acknowledges. Sticky bits are set
in the core.

Resets. The configuration register, the ring's status_clear bit and the
status snapshot have no reset. Each handshake is cleared by the reset of the
side that receives its data, through a synchronizer in each clock domain:

================================= ============================================
reset                             registers of the handshakes that it clears
================================= ============================================
``core_rst_n``                    the publish flag and the ring's synchronizer
                                  of the configuration acknowledge; the core's
                                  synchronizer of the flag and its acknowledge
                                  (it also asserts the request)
``ring_rst_n``                    the status flag and the core's synchronizer
                                  of the status acknowledge; the ring's
                                  synchronizer of the flag and its acknowledge
================================= ============================================

A sender toggles its flag only if a register that its own reset clears still
holds the load of the cycle before, so a reset that meets the load sends
nothing. A reset that meets the edge at which the flag toggles leaves the
toggle done or not, once the flag's register has settled, and the word is
whole either way. Because a core reset clears the publish flag and the ring's
synchronizer of the acknowledge at any time, the ring decides each transfer
from whether it was idle at the edge before, so that a core reset never meets
a load of the configuration register. A ring reset clears the
shift register and leaves a transfer of the defaults pending. That transfer
starts once no transfer is in flight, and it loads the defaults into the
configuration register, unless an update copies the shift register in the
same transfer. Until it starts, a capture reads the defaults in the
configuration part.

Where requests meet
-------------------

=========================================== ==================================================
case                                        outcome
=========================================== ==================================================
macro delay line, read and write ports      never the same word in one cycle (read p + 1,
                                            write p of a D - 1 word buffer)
accumulator read-modify-write against the   the engine reads only after the burst ends, and a
fit engine's reads                          burst that starts while the engine runs is not
                                            accumulated, so they never meet
accumulator read against its own write of   the write is issued 3 cycles after the read; a
the same bin                                bin read again sooner (a bad line of 1 to 3
                                            beats) takes the word from before the write,
                                            undefined data in the cycle of the write; the
                                            burst has a line error and is not fitted
prm_load against the burst-boundary swap    a set captured before the coefficient pipeline
                                            starts bin 0 of a line with count 0 is used for that
                                            burst, otherwise for the next one
prm_load against a pending set              the later set replaces the pending one
sync_load against a line end                the load wins
ring update against a transfer in flight    the update waits until the acknowledge returns and
                                            then copies the shift register as it is then, so
                                            a capture or shift in the wait sets what it copies
ring update against the core's use of the   the core takes the whole configuration in one
configuration                               cycle; a fit in progress keeps the threshold and
                                            smoothing shift that it copied at its start;
                                            tap_shift reaches the partitions' pin registers
                                            at the edge after the core takes the
                                            configuration, and the taps that they register
                                            at the next edge
status capture against a status change      capture takes the latest snapshot that has
                                            reached the ring, at most eight ring_clk cycles
                                            old while the core runs; around a reset, as the
                                            specification's Resets states
status_clear against a new error            status_clear clears the sticky bits at the
                                            core_clk edge after the one at which the core
                                            takes the configuration; an error that the
                                            status registers at that edge or later stays
                                            set, whatever reset of the ring follows
a core reset against a ring transfer        the reset withdraws the transfer, and the request
                                            makes the ring send the configuration register
                                            again without status_clear
a core reset against the status snapshot    a snapshot published before the reset is copied
                                            whole by the ring; one that the core loads as the
                                            reset arrives is never sent
a ring reset against a status transfer      the reset withdraws the transfer; the status
                                            reads 0 until the next snapshot arrives
a ring reset against the core's take of a   the configuration register and the publish flag
configuration                               keep their values through the reset, so the core
                                            takes the whole word that was sent; the defaults
                                            follow once its acknowledge has returned; a word
                                            that the ring loads as the reset arrives is never
                                            sent
=========================================== ==================================================

A host writing the configuration shifts 452 bits (the status part is
ignored), asserts ring_update for one ring_clk cycle, and waits at least
eight ring_clk cycles before it captures, shifts or updates again. A new configuration reaches the
partitions' correction at the next burst boundary.

Reset timing
------------

Both resets are asserted asynchronously and released through two
synchronizer flip-flops. When ``core_rst_n`` rises before core_clk edge 0,
the core registers and the partitions leave reset at edge 1, and an input
beat sampled at edge 2 is the first that is taken. Beats sampled at earlier
edges, and at every edge while core_rst_n is low, are dropped. Everything in
flight is lost. Beats after the reset are framed as usual, so the rest of an
interrupted line forms a bad line (an ``sts_line_error`` pulse, taps with
tap_error and no output beats), and the line count starts from 0. When ``ring_rst_n`` rises before
ring_clk edge 0, the ring leaves reset at edge 1, and a shift, capture or
update sampled at edge 2 is the first that is acted on. The handshake
registers that the other domain's reset clears leave it in the same way on
their own clock: the ring's side of the configuration handshake at the
second ring_clk edge after ``core_rst_n`` rises, and the core's side of the
status handshake at the second core_clk edge after ``ring_rst_n`` rises.
