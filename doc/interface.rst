srr_rx interface
================

This note gives what is seen at the ports of srr_rx and in its configuration ring: every port, every register field, the handshakes cycle by cycle, and the outcome wherever two requests meet on one resource. The function behind it is in the specification.

Ports
-----

All core ports are sampled and driven on the rising edge of core_clk, all ring ports on the rising edge of ring_clk. Every input goes straight to a register or a clock gate's enable, except test_mode, which selects the reset pins ahead of the reset synchronizers, and scan_en, which drives the scan multiplexers and the clock gates' test pins. Every output comes straight from a register.

============== ==== ===== ========= ==========================================================
Port           Dir  Width Clock     Function
============== ==== ===== ========= ==========================================================
core_clk       in   1               core clock, 137.0 MHz
core_rst_n     in   1     async     core reset, active low
smp_data       in   48    core_clk  four samples, I0, Q0 to I3, Q3 from bit 0, 6-bit two's complement each
smp_valid      in   1     core_clk  smp_data holds a sample group this cycle
ks_data        in   32    core_clk  keystream word
ks_valid       in   1     core_clk  ks_data holds a word
ks_ready       out  1     core_clk  the block takes a word this cycle if ks_valid is high
res_data       out  64    core_clk  result word or read-out beat
res_valid      out  1     core_clk  res_data holds a beat
res_ready      in   1     core_clk  the receiver takes the beat this cycle if res_valid is high
ring_clk       in   1               configuration ring clock, 20 MHz
ring_rst_n     in   1     async     ring reset, active low
ring_si        in   1     ring_clk  ring serial input
ring_shift     in   1     ring_clk  shift the ring one bit
ring_capture   in   1     ring_clk  load the ring with the update register and the status
ring_update    in   1     ring_clk  copy the ring into the update register and request a load
ring_so        out  1     ring_clk  ring serial output, bit 0 of the shift register
scan_en        in   1               scan shift enable, 0 in functional mode
test_mode      in   1               test mode, 0 in functional mode
scan_in        in   8               scan chain inputs
scan_out       out  8               scan chain outputs
============== ==== ===== ========= ==========================================================

Sample bus
----------

A sample group transfers at every rising edge of core_clk at which smp_valid is high. There is no back-pressure. A group that arrives while the block is idle with no keystream word held is ignored. During the sampling phase of a measurement a group is lost if no keystream word is held when it is used (the result is then SAMPLE_LOST). Gaps in smp_valid are allowed anywhere. Every unit ahead of the accumulators holds through them, except that the final window is carried to the lanes without waiting for sample groups once its last group has arrived, so the measurement, its result and the result latency are the same as without the gap.

Keystream port
--------------

A word transfers at every rising edge at which ks_valid and ks_ready are both high. ks_ready is low:

- during a core reset and until a valid configuration has been loaded after it,
- while the configuration is invalid,
- while a configuration load is pending and the block is idle with no keystream word held (a load that arrives during a measurement waits for its end, as below),
- once the running measurement's W words have all been taken, until its result and read-out have been taken and the final sub-burst's period of P enabled cycles has ended (the block counts out that period's remaining sample groups, so they never start a new measurement),
- while the 4-word FIFO, with the words in flight, is full.

Otherwise ks_ready is high, except in a cycle after one with ks_ready high in which a word, had it been taken, would have been the last one owed or would have filled the FIFO. ks_ready is a register that assumes the word it offers is taken, so with W = 1 and no word offered it alternates high and low while the block is idle. Once the final period is over, the first word of the next measurement can transfer at the fourth rising edge after the one that took the last beat.

The engine may hold ks_valid high for any time, and may drop it between words. The words of a measurement are taken in order, and the block starts the measurement on the first sample group captured after the edge at which its first word transfers. The engine must therefore restart its session at a measurement boundary after a core reset.

Result port
-----------

A beat transfers at every rising edge at which res_valid and res_ready are both high. res_data and res_valid change only at such an edge or when the port is empty, so a beat held with res_ready low stays unchanged. res_ready drives the enable of the result register's clock gate, so a beat that is already staged is presented in the cycle after a transfer. Read-out beats need two reads of one single-port SRAM each, so they come at most one every four cycles, and res_valid may drop between them.

=========== ====================================================================
Beat        res_data
=========== ====================================================================
result      {code[7:0], TS[55:0]}; TS is zero unless code is 0x00
read-out b  {word 2b+1, word 2b} of the profile (with readout set only)
=========== ====================================================================

The profile words are the COH words of segments 0 to nseg-1, taps 0 to LANES-1 in turn, then the ENG words of taps 0 to LANES-1. COH words are {Q[15:0], I[15:0]}, ENG words 32-bit unsigned.

============ ======================== ============================================
Code         Name                     Meaning
============ ======================== ============================================
0x00         ACCEPT                   TS is the first path's arrival
0x01         SAMPLE_LOST              a sample group was lost
0x02         NO_PATH                  no sub-burst crossed fp_thresh
0x03         UNOBSERVABLE             the early window starts before tap 0
0x04         SPREAD                   sub-burst first paths spread beyond spread_max
0x05         EARLY_ENERGY             energy found in the early window
0x06         SATURATED                the energy profile's peak reached 2^32 - 1, or a lane accumulator clipped
============ ======================== ============================================

Configuration ring
------------------

The ring is a RING_BITS = 138-bit shift register on ring_clk. Its pins are registered first, so the ring acts on ring_si, ring_shift, ring_capture and ring_update one ring_clk cycle after it samples them. At each rising edge, with the values sampled at the previous edge:

- capture set: the shift register loads the status in bits 137 to 119 and the update register in bits 118 to 0;
- otherwise shift set: the shift register moves one place towards bit 0 and ring_si enters bit 137;
- update set: when no handshake is pending, the update register loads bits 118 to 0 of the shift register and the request rises; when one is pending, the update is refused and the sticky bit refused is set.

Capture and update in the same cycle both act, capture reading the old update register and the old pending bit. Shift and update in the same cycle both act, the update copying the shift register as it was before the shift. A refusal in the same cycle as a capture stays set for the next capture. ring_so is bit 0 of the shift register, so a host writes bit 0 first and reads bit 0 first. The sticky bit refused is cleared by the capture that reads it.

ring_clk may stop at any time. The core runs on with the configuration it holds, and a pending handshake completes when ring_clk runs again. The status pair after a stop is described under status fields. With ring_clk idle from power-up the core holds no configuration and takes no keystream word.

Configuration fields
~~~~~~~~~~~~~~~~~~~~

=============== ======= ===== ===========================================================
Field           Bits    Reset Meaning
=============== ======= ===== ===========================================================
nseg_m1         2:0     none  segments - 1
nsb_m1          7:3     none  sub-bursts per segment - 1
sb_period       17:8    none  enabled cycles per sub-burst, P
sb_words        21:18   none  keystream words per sub-burst; L = 8 x sb_words
nco_freq        37:22   none  NCO phase step per sample, modulo 2^16
nco_phase       53:38   none  NCO phase of the measurement's first sample
fp_thresh       81:54   none  sub-burst first-path energy threshold
fp_shift        84:82   none  profile first path at peak / 2^fp_shift
spread_max      89:85   none  largest allowed first-path spread, taps
early           93:90   none  early window start, taps before fp_p (1 to 8)
guard           96:94   none  early window end, taps before fp_p (below early)
early_shift     101:97  none  early threshold at E_fp / 2^early_shift per sub-burst
ant_delay       117:102 none  samples subtracted from the timestamp
readout         118     none  send the profile after the result
=============== ======= ===== ===========================================================

The update register has no reset. The core's shadow has no reset either, but its valid flag is cleared by a core reset, which makes cfg_ok low.

Status fields (capture only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ======= ==========================================================
Field           Bits    Meaning
=============== ======= ==========================================================
refused         119     sticky: a ring_update was refused since the last capture
pending         120     the update handshake is in progress
cfg_ok          121     the core holds a valid configuration
busy            122     a measurement, check, result or read-out is pending
last_status     130:123 code of the last result
fold_max        137:131 longest fold of the last measurement, in cycles
=============== ======= ==========================================================

cfg_ok and busy each pass a two-stage synchronizer. The core writes last_status and fold_max with a measurement's result word and flips a toggle (done_toggle) when busy falls after the last beat. The ring copies the pair into its own domain while its synchronized busy is low and whenever its synchronized toggle changes. The core holds the pair from the fall of busy until the next measurement's result, so a capture always reads a settled pair.

The pair reads as it was at the end of the last measurement. Once a measurement's last beat (its result, or its last read-out beat) has transferred, every capture that acts at the sixth rising ring_clk edge after that core edge or later reads that measurement's pair, however soon the next measurement starts, until a later measurement's last beat. A capture that acts earlier may still read the previous pair. After a core reset the pair reads 0 (requests that meet, below).

The rule assumes that ring_clk runs from the last beat to the capture. If ring_clk stops while two or more measurements end, the ring can miss them and keep an older pair after it runs again, until it sees the core idle or the next measurement end. The ring's first two cycles after ring_clk starts again act on synchronizer values from before the stop, so a copy then can meet a result being written, and one capture may read a mix of the two pairs.

Update handshake
~~~~~~~~~~~~~~~~

The request and acknowledge are four-phase. The ring raises req with the update. The core synchronizes it and, once no measurement has been pending for one full cycle, loads its shadow from the update register and raises ack. The extra cycle keeps a keystream word from being taken at the edge of the load. cfg_ok is low in the cycle after a load while the new fields are checked. The ring synchronizes ack and drops req, and the core then drops ack. The handshake is pending from the rise of req until the ring sees ack fall, and an update in that time is refused. The ring holds the update register unchanged while pending, so the core's load reads settled data.

A pending load holds ks_ready low. A measurement is pending from the first keystream word taken until its result and read-out have been taken, so a configuration never changes under a measurement.

Requests that meet
------------------

============================================ ===================================================================
Case                                         Outcome
============================================ ===================================================================
Fold, check and read-out on the SRAMs        Never overlap: the check starts after the final fold, the read-out after the result beat, and the next measurement's first fold after the read-out, because ks_ready stays low until then.
ring_update during a measurement             The request pends and the core loads it after the measurement's last beat has been taken. A second ring_update meanwhile is refused and sets refused.
ring_update while a load is pending           Refused, refused is set, the update register is unchanged.
ring_capture and ring_update in one cycle     Both act; the capture reads the update register as it was.
res_ready held low                           The beat stays on res_data; the block stays busy and ks_ready stays low, so no new measurement starts; sample groups meanwhile are ignored.
FIFO full                                    ks_ready is low; no word is lost.
FIFO empty during sampling                   en is low, the sampling stalls, and each group that arrives is lost: the result is SAMPLE_LOST.
FIFO empty while idle                        Sample groups are ignored.
Core reset alone, mid-measurement            The measurement is dropped with no result. res_valid and ks_ready go low within the reset; the FIFO, counters and cfg_ok clear. The ring is untouched. A request that the core had not yet acknowledged is served after the reset. One that it had acknowledged completes at the ring with the shadow invalid, so the host checks cfg_ok once pending falls and updates again. last_status and fold_max clear, and the ring's copy follows at the third ring_clk edge after the reset is asserted, once the synchronized busy is low or the synchronized toggle has changed. A capture that acts at the fourth ring_clk edge after the assertion or later therefore reads 0, whatever the reset's length, and an earlier one may still read the old pair, or a mix of the old pair and 0 when the assertion meets a ring_clk edge at which the ring copies. When the assertion meets a ring_clk edge at the synchronizers' first stage, each of these comes one edge later.
Core reset, first cycle after                 ks_ready is low (cfg_ok is low); a keystream word offered then is not taken. Sample groups are ignored. The ring's next update is loaded and then ks_ready rises.
Ring reset alone, mid-traffic                The shift register, req and refused clear. The update register keeps its value. A running measurement and the shadow are untouched. A load that the core makes at that moment reads the settled update register. After the reset a capture reads busy high until the ring's synchronizer has seen the core idle, and last_status and fold_max as 0 until it has seen the core idle or the end of a measurement (a change of the toggle after the ring's first two cycles, in which its synchronizer settles).
Ring reset, first cycle after                 The reset synchronizer releases the ring at the second rising edge of ring_clk after ring_rst_n rises, so the third edge is the first that samples the ring pins, and a ring_update sampled there is served. It copies the cleared shift register, an invalid all-zero configuration, unless the host shifted a configuration in first.
============================================ ===================================================================
