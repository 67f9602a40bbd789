graupel-pte specification
=========================

graupel-pte is the pulse-parameter template test engine of one receive channel of a radar pulse analyzer. It is
hardened in IHP SG13G2 as an arrayable macro (``graupel_pte``), and four copies stack in a column that passes
reports from north to south. This note describes release 3.0, a derivative that runs at 150 MHz with 256-word
memories and keeps release 2.0's function and register map. Release 2.0 runs at 125 MHz and is built from its own
release commit. ``graupel_pair`` abuts two copies for chain closure and for the comparison of model-based against
flat timing. What is seen at the ports and registers is given in the note *graupel-pte interface*. This note gives
the structure behind it, the schedule, and the boundaries between the units. The floorplan, clocking and power plan
are in *graupel-pte physical design*, and those of the pair, with its ports, in *graupel_pair physical design*.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - top module
     - content
   * - graupel_pte
     - ``graupel_pte``
     - the macro, with parameter ``LANES`` (2; 1 is legal)
   * - graupel_pair
     - ``graupel_pair``
     - ``u_ch0`` above ``u_ch1``, abutted, with the sample, register and scan ports of each prefixed ``ch0_`` or
       ``ch1_``, and shared clocks, resets, ``scan_en`` and ``test_mode``

Clocks are ``clk_core`` (150 MHz, 6.666 ns) and ``clk_reg`` (25 MHz, asynchronous), and the SDC clock names
equal the ports. The modes are ``func`` and ``shift`` (``scan_en`` = 1 and ``test_mode`` = 1, both clocks at
25 MHz).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``pte_sample_in``
     - registers the sample port at the west pins
   * - ``pte_envelope``
     - two lanes of I\ :sup:`2` + Q\ :sup:`2`, multipliers over two pipeline stages, shift and saturation
   * - ``pte_detector``
     - detector state, buffer ownership, capture and history writes, peak, guarded sum and count, pulse and drop
       counters, and the engine's read port into the buffer it owns
   * - ``pte_measure``
     - top division, levels, the rescan for crossings, fractions, rise time, width, droop and overshoot; it runs
       the engine and starts the alignment
   * - ``pte_align``
     - ``LANES`` interpolation and mask lanes, window counters, and the template store port, which it shares with
       register accesses between passes
   * - ``pte_record``
     - record assembly, ring writes, slot pointer, ``SEQ``, the unsent count and the ring port arbiter (reporter,
       writer, register read)
   * - ``pte_chain``
     - reporter, chain input register and 8-beat buffer, record merge, output register, credits on both links
   * - ``pte_regif``
     - the four-phase port on ``clk_reg``, the crossing into ``clk_core``, the register file and status
   * - ``pte_sram_512x32``, ``pte_sram_512x64``, ``pte_sram_256x32``
     - SRAM wrappers, each with a read data register at every macro's pins; the 512-word wrappers hold two
       256-word macros and select the half after those registers
   * - ``pte_clock_gate``, ``pte_sync``, ``pte_reset_sync``
     - the only places where a clock-gate cell or a synchronizer is built

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - instance
     - macro
     - use
   * - ``u_cap0``, ``u_cap1``
     - two RM_IHPSG13_1P_256x32_c2_bm_bist each
     - capture buffers, word n holds samples 2n (bits 15:0) and 2n+1 (bits 31:16) of the stream
   * - ``u_tmpl``
     - two RM_IHPSG13_1P_256x64_c2_bm_bist
     - template store, mask sample m in word m div 2, half m mod 2 (half 0 in bits 31:0)
   * - ``u_ring0`` to ``u_ring3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ring, word w of slot s in bank w mod 4 at address 5 s + w div 4

That is ten macros. A 512-word wrapper holds words 0 to 255 in ``u_macro_lower`` and 256 to 511 in
``u_macro_upper``. Address bit 8 selects the macro, and only the addressed macro is enabled, with its write and
read enables. Bits 7:0, the write data and the write mask go to both. A ring wrapper holds one macro as
``u_macro``. A wrapper has ports ``clk``, ``scan_en``, ``enable``, ``write``, ``addr``, ``wdata`` and ``rdata``
(``pte_sram_512x64`` adds ``wmask[1:0]``, one bit per 32-bit half), the same as in release 2.0.

Every macro's read data goes straight from its pins into a register of its own, with no logic between, because
the access takes 5.1 to 5.3 ns of the 6.666 ns clock at the slow corner. That register loads only in the clock
after a read of its macro. A third register keeps address bit 8 of the last read, and ``rdata`` is selected from
the two data registers by it, so ``rdata`` holds the last read of either half until the next one. A request
presented in cycle c is taken at the end of c, and its read data stands on ``rdata`` from cycle c+2 until the next
read, as before. ``scan_en`` forces every macro off. The bit masks of the capture and ring macros are tied, the
BIST inputs are tied inactive and ``A_DLY`` is tied to 1.

The 256-word macros have the same hold times as the 512-word ones (at slow up to 1.38 ns on ``A_ADDR`` and
1.08 ns on ``A_DIN`` of the 256x32, 1.22 ns on ``A_DIN`` and ``A_BM`` of the 256x64, at the largest transition in
their tables), so the budget of one delay cell on each address and data input holds. The two halves share their
address and data nets, so that delay cell sits on the shared net ahead of the branch and the count does not
double. The enables are the only inputs that differ between the halves, with one gate of decode each.

Capture buffer addresses wrap at 512. A capture may start at any word, because history is written into a free
buffer continuously, so the detector hands the engine the first word and the number of pairs.

Unit boundaries
---------------

All signals are on ``clk_core`` and active high unless noted. Every unit takes ``clk``, the synchronized core
reset ``rst_n`` and ``scan_en`` (for its clock gates). Every unit with a clock gate that stays open during reset
also takes ``rst_gate_n``, the reset synchronizer's second stage held high in test mode, for the reset term of
its enable (see Reset and crossings). Multi-word fields are packed arrays.

Configuration, from ``pte_regif``:
``cfg_capture_enable``, ``cfg_report_enable``, ``cfg_channel[1:0]``, ``cfg_shift[3:0]``,
``cfg_open_threshold[15:0]``, ``cfg_close_threshold[15:0]``, ``cfg_pretrigger[4:0]``, ``cfg_tail[4:0]``,
``cfg_template_select[1:0]``, ``cfg_template_base[3:0][9:0]``, ``cfg_template_length[3:0][10:0]``,
``cfg_template_edge[3:0][9:0]``, and ``cfg_threshold_write``, which loads the detector's scaled levels. It is
high in the clock after a write of ``SHIFT``, ``OPEN_THRESHOLD`` or ``CLOSE_THRESHOLD``, and from the core reset
to the first clock edge after it.

Counter writes, from ``pte_regif`` to the detector: ``cnt_pulse_write`` and ``cnt_drop_write`` (one clock, in the
clock in which the register port decodes the write) and ``cnt_value[15:0]``. The detector registers all three and
applies the write in the next clock.

Status, into ``pte_regif``:
``sts_capture_open``, ``sts_buffer_busy[1:0]``, ``sts_pulse_count[15:0]``, ``sts_drop_count[15:0]`` (detector),
``sts_engine_busy`` (measure), ``sts_report_busy`` (chain), ``sts_next_slot[5:0]``, ``sts_unsent[5:0]``,
``sts_next_seq[7:0]`` (record).

Detector to engine, one capture at a time:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - dir
     - meaning
   * - ``job_valid``
     - det to eng
     - a closed capture waits; held until ``job_ready``
   * - ``job_ready``
     - eng to det
     - the engine takes it in this clock
   * - ``job_start[8:0]``, ``job_pairs[9:0]``
     - det to eng
     - first word and number of words (1 to 512)
   * - ``job_pretrigger[5:0]``
     - det to eng
     - history samples captured
   * - ``job_sum[25:0]``, ``job_count[10:0]``
     - det to eng
     - guarded sum and count (count 0 for a short body)
   * - ``job_peak[15:0]``
     - det to eng
     - peak of the body
   * - ``job_flags[2:0]``
     - det to eng
     - bit 0 truncated, 1 short, 2 cut
   * - ``eng_read_en``, ``eng_read_addr[8:0]``
     - eng to det
     - read of the buffer that the engine owns, from the clock after it took the job. The detector steers the
       read to that buffer, so the engine never names it
   * - ``eng_read_data[31:0]``
     - det to eng
     - its data, two clocks later, as the wrapper gives it
   * - ``eng_release``
     - eng to det
     - one clock: the engine has read the buffer for the last time and frees it. The engine takes the next job in
       this clock or later, so it owns one buffer at a time

Engine to record: ``rec_valid`` is raised with the fields below and held, with the fields, until ``rec_done``
(one clock, from ``pte_record``, once all 20 words are in the ring). Fields: ``rec_flags[8:0]``,
``rec_length[10:0]``, ``rec_pretrigger[7:0]``, ``rec_template[1:0]``, ``rec_top[15:0]``, ``rec_rise[15:0]``,
``rec_width[15:0]``, ``rec_droop[9:0]``, ``rec_overshoot[9:0]``, ``rec_first_window[5:0]``,
``rec_last_window[5:0]``, ``rec_windows[63:0][4:0]``. ``pte_record`` adds ``SEQ`` and ``CHANNEL``. ``rec_done`` is
high in the clock in which the last words are presented to the banks, and the engine may offer its next record from
the following clock.

Register port to template store, held by ``pte_regif`` until done: ``tmpl_req``, ``tmpl_we``,
``tmpl_addr[9:0]`` (mask sample), ``tmpl_wdata[31:0]``; ``tmpl_done`` (one clock) and ``tmpl_rdata[31:0]`` from
``pte_align``, which serves it only between passes. ``pte_align`` serves a request once and takes the next one only
after ``tmpl_req`` has been low for a clock.

Measurement to alignment: ``pte_measure`` raises ``align_load`` in the clock in which it takes a job, and
``pte_align`` then takes ``TEMPLATE_SELECT`` with that template's registers and clears its window counts.
``align_capture_start[8:0]`` and ``align_capture_length[10:0]`` hold the job's first word and L from the next clock
on. ``align_start`` (one clock) comes when R50's fraction has been divided, with R50's sample
``align_edge_sample[9:0]`` and ``align_edge_found``, and ``align_edge_fraction[5:0]`` is valid from the next clock.
The alignment reads the capture with ``align_read_en`` and ``align_read_addr[8:0]`` from registers, which
``pte_measure`` passes on as ``eng_read_en`` and ``eng_read_addr``, and it takes ``eng_read_data`` from the detector
directly. ``align_done`` (one clock) ends the pass, and ``pte_measure`` raises ``eng_release`` in the next clock.
``pte_align`` drives ``rec_template``, ``rec_windows``, ``rec_first_window`` and ``rec_last_window`` and gives flag
7 on ``align_none_tested``. ``pte_measure`` drives the other record fields and the handshake.

Register port to ring, inside the ``pte_regif``, ``pte_record`` and ``pte_chain`` group: ``ring_req``,
``ring_addr[10:0]`` (slot and word as in the register map), ``ring_done``, ``ring_rdata[31:0]``. ``pte_regif`` holds
the request until ``ring_done`` (one clock) and answers addresses outside the 48 slots and 20 words itself.

Reporter to ring, from ``pte_chain`` to ``pte_record``: ``rpt_ready`` is high while ``REPORT_ENABLE`` is 1 and an
unsent record waits. The reporter reads the oldest unsent record with ``rpt_read`` and ``rpt_word[4:0]``, words 0
to 19 in order and at most one a clock, both driven from registers. Every read is served at once, and its word
comes back three clocks later on ``rpt_beat_data[31:0]`` with ``rpt_beat_valid``, and ``rpt_beat_last`` for word
19. The read of word 19 frees the slot. The reporter takes a credit for a word when it reads it, because the word
then reaches the output register without a chance to wait.

Ring banks, from ``pte_record`` to the wrappers ``u_ring0`` to ``u_ring3``: ``ring_mem_enable[3:0]``,
``ring_mem_write[3:0]``, ``ring_mem_addr[3:0][7:0]`` and ``ring_mem_wdata[3:0][31:0]``, all from registers next to
the banks, and ``ring_mem_rdata[3:0][31:0]``.

Periphery stages at 150 MHz
---------------------------

The periphery keeps release 2.0's structure and register map (revision 3, ``ID`` 0x00030002). These changes cut
its paths to fit the 6.666 ns clock. None moves a sample, a capture or a record in time, so the engine schedule
below counts as in release 2.0 up to the capture close.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - unit
     - change
     - seen outside the unit
   * - ``pte_envelope``
     - Each cross product of the upper and lower input halves is formed in stage 1 as two products with 3 bits of
       the lower half each, and stage 2 adds both with the other terms.
     - none
   * - ``pte_envelope``
     - The clip flag is registered beside ``env``.
     - ``CLIPPED`` sets 5 clocks after the pair is on the sample port, one clock later than before
   * - ``pte_detector``
     - The counter write strobes and value are registered, and the counters take the write in the next clock.
     - a counter write acts one clock after the decode, before the acknowledge
   * - ``pte_detector``
     - The scaled levels load in the clock after ``cfg_threshold_write`` instead of after a comparison with the
       new configuration. ``delay_near`` keeps the raw pair, and its sum is formed on the way to ``delay_far``.
     - none: the levels load in the same clock as before
   * - ``pte_regif``
     - A register read is held in ``local_read`` for a clock before the source select, so the access ends one
       clock after its decode. A configuration write still takes effect in the decode clock.
     - a register access takes one more ``clk_core`` clock
   * - ``pte_reset_sync``
     - It also gives ``rst_gate_n``, its second stage ahead of the ``test_mode`` bypass, held high in test
       mode.
     - the reset term of the clock gates (Reset and crossings)

Engine schedule
---------------

The schedule is for ``LANES`` = 2 and an L-sample capture, in ``clk_core`` clocks counted from pulse end. N is
the number of template positions that the alignment steps through, from the even position at or below the
first tested one, rounded up to an even number. The pass tests
template samples 0 to T-1, cut to the range in which k + d lies inside the capture, so N is at most L.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - clocks
   * - sample register, envelope and detector, to capture close and the take
     - 5
   * - job registers, top division (a load clock and eight radix-4 steps) and levels, to the first rescan decision
     - 12
   * - measurement rescan, ``LANES`` samples a clock, through its read request register and compare stages
     - L/LANES + 5
   * - leading 50% fraction (operand registers, then six divider steps), which the alignment needs
     - 8
   * - alignment pass over N positions, other fractions, droop and overshoot beneath it
     - N/LANES + 13
   * - rise, width and ``rec_valid``
     - 3
   * - record written to the ring (``rec_done`` in the sixth clock of ``rec_valid`` on an idle ring)
     - 6
   * - reporter read, bank register, macro, wrapper register and output register
     - 5
   * - first report beat on ``cho_`` with the chain idle
     - at most L + 57, or L/2 + 68 where that is larger, against L + 72

The engine raises ``eng_release`` L + 39 clocks after the take when N = L, and is free for the next job L + 47
clocks after it, against 2L/LANES + 88 (L + 88). For a capture shorter than about 24 samples the record waits
for the last fraction instead, ``rec_valid`` comes L/2 + 52 clocks after the take and the engine is free
L/2 + 58 clocks after it. An untested pass ends 4 clocks after ``align_start``.

Against the 125 MHz release the derivative has these register stages more:

- The job's sum, count and peak are registered at the take, and the division loads from those registers in a
  clock of its own (one clock).
- The rescan's read request and address leave ``pte_measure`` through registers, and its tags carry one stage
  more (one clock).
- Each fraction's operands are selected and subtracted into registers before its divider starts (one clock a
  fraction).
- Each alignment lane forms its product in two stages from its own copy of the fraction (one clock).
- Each lane registers its masks beside the aligned sample and compares a clock later, rise and width spans are
  registered while the engine waits in ``ALIGN``, the ratio operands are chosen by a register, and the window
  counts are written a clock after they are formed and cleared a clock after ``align_load``. These add no clock.

The figures were measured at 6.666 ns on the locked testbench (runs ``lengths``, ``workload``, ``throughput``
and ``random`` with seed 1) with a probe on the engine's states, as the run record *Engine pipelining for
150 MHz* gives.

Reset and crossings
-------------------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released through ``pte_reset_sync`` in their own
domain, which ``test_mode`` bypasses. Request and acknowledge cross through two-flop ``pte_sync`` stages; address,
write data and read data cross as held words qualified by them and have no reset. Each reset reaches the other
domain's half of the crossing through a synchronizer that synchronizes both its assertion and its release, and
clears that half synchronously, so a write strobe already started completes. The ``clk_reg`` half remembers a
request that fell before its acknowledge, winds that crossing up without raising ``reg_ack``, and starts the next
request only after the core acknowledge has returned low.

The core half takes a request from its own copy of the held words, loaded when the access starts. When it sees
``rst_reg_n`` during an access, it still finishes the access, so that the template or ring port sees a complete
request, but raises no acknowledge for it. A request that the host half raises after its reset waits until then.

The minimum reset length of 4 ``clk_reg`` periods (160 ns) follows from the slower crossing:

- After ``rst_core_n`` is asserted, the ``clk_reg`` half sees it within 3 ``clk_reg`` edges (two synchronizer stages
  and a missed setup) and lowers its request at the next one, at most 3 periods (120 ns) after the assertion. The
  core half leaves reset 2 ``clk_core`` clocks after release, so with 160 ns of reset it samples the request line
  no earlier than 173.3 ns after the assertion, when the request of the aborted access has been low for more than
  50 ns. A reset shorter than one ``clk_reg`` period could be missed by the ``clk_reg`` half altogether.
- After ``rst_reg_n`` is asserted, the core half sees it within 3 ``clk_core`` clocks (20 ns). After release the
  ``clk_reg`` half waits 2 edges of its own synchronizer and 2 of the core synchronizer before it raises a
  request, by which time the core acknowledge of the aborted access has fallen.
- Every instance of a column and the receiver below share ``rst_core_n``, and the chain registers are reset
  asynchronously, so the chain needs no more than the 2 clocks of the core reset synchronizer.

Clock gates that must stay open during reset have ``~rst_gate_n`` in their enable, so that registers behind them
are also reset in a simulation that starts with the reset already low. ``rst_gate_n`` is the second stage of the
core reset synchronizer itself, so in functional operation (``test_mode`` low) it equals ``rst_n``. In test mode
it is held high. The stage releases two clocks after the pin, and a term taken from it would hold the gates open
for two clocks after ``rst_n`` has released the registers, which then move. Every register behind these gates
has an asynchronous reset, which the pin drives in test mode, or a gate that also opens when the register differs
from its source. The detector's levels have neither and load on ``cfg_threshold_write``, which is high during
the reset.

In release 2.0 these enables took ``~rst_n``, which ``test_mode`` switches to the ``rst_core_n`` pin. The block's
timing views leave ``test_mode`` free, so the pin reached every such enable through the bypass mux and the core
reset tree. That path set the setup arc of ``rst_core_n`` in release 2.0's slow view at 2.45 ns: the port
buffers, the bypass mux, six ``sg13g2_buf_1`` of the reset tree and an OR into the enable of a register word
gate, less that gate's early clock insertion, plus its setup time. At 6.666 ns the pair, with its hold padding on
the reset and a quarter-period input delay, would miss setup by about 0.38 ns on it.

With the enables on ``rst_gate_n``, no path leads from the pin to a clock-gate enable. What stays are the recovery
paths from the pin through the bypass mux and the reset tree to the asynchronous resets. On the derivative's
floorplan with its clock tree, before routing and while ``pte_measure`` and ``pte_align`` still took ``!rst_n``
into 7 enables, the worst enable arc fell from 1.55 ns to 1.13 ns, and the worst recovery arc, 0.94 ns before and
1.53 ns after, moved with the reset tree that each run built (run record *Periphery RTL at 150 MHz*). The arc is
therefore set by the reset tree. The layout builds that tree of ``sg13g2_buf_4`` by location in the placement step,
and the timing repair of the same step then sizes down and removes buffers on paths that meet. Release 2.0's final
netlist keeps 60 of the tree's 72 buffers, 46 as ``sg13g2_buf_1`` and 14 as ``sg13g2_buf_2``, release 1.x's worst
branch ran through six ``sg13g2_buf_1``, and the derivative's placements keep no ``sg13g2_buf_4`` in it either. The
tree must therefore be kept from that repair. The arc is read from the slow view of graupel_pte (``rst_core_n``
setup against ``clk_core``). The pair's window is derived in *graupel-pte integration notes*, section Reset window
at 150 MHz.

Clock gating and scan
---------------------

Every register group that holds its value while idle sits behind a ``pte_clock_gate`` (``sg13g2_slgcp_1``, test
enable on ``scan_en``). Every register becomes a scan flop after the floorplan, and eight chains are stitched by
location after the first global placement, chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_reg``.

At least 80% of the flops of the synthesized netlist must be clocked through a clock gate. ``make gated-flops``
counts them for each unit. On the netlist of ``make synth`` for release 3.0 it counts 96.8% of 3,741 flops.
``u_sample_in`` and the core reset synchronizer are ungated, and elsewhere only the valid, strobe and synchronizer
flops that may change in any clock. ``make scan-sim`` traces the chains of the stitched netlist and shifts 256
pattern bits through each of them in shift mode.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 95ad01e, after the first full pass through routing and sign-off at both
levels called for no RTL change. The outline of graupel_pte was fixed with it at 1,549.8 x 774.9 um (53.2% at
first placement). From then on an RTL change needs a reason from a report, a review finding or a failing test.
Release 3.0's RTL, the 150 MHz derivative, is frozen with the commit that fixes its outline, after the first full
pass through routing and sign-off at both levels (release 3.0 first pass record). Its last RTL change before the
freeze is the periphery's reset term in the engine's clock gates; a change of the chain output register that the
first pass tried was taken back, since it gained nothing. The outline of graupel_pte is fixed at 1,685.88 x
842.94 um (1,421,096 um² of die), derived from the frozen netlist at 53% starting utilization and 2:1, and the
first placement fills 52.7% of the core outside the macros. From then on an RTL change needs a reason from a
report, a review finding or a failing test.
Release 4.0 keeps release 3.0's frozen RTL file for file in the chip's slot of 1,620.00 x 810.00 um, an outline
that the chip fixes rather than the netlist (57.1% at first placement in the release run). An RTL change needs a failing report of
that outline as its reason and is listed in the physical notes, which ``make rtl-check`` reads.
