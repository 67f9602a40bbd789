graupel-pte design review
=========================

The plan was read against the requirements by reviewers who had no part in it. Each finding below came with a
case that fails, and the plan was fixed before the RTL was written. A second reading of the plan gave the cases
S1 to S6, which were settled in the specification before the units that they touch were written. The
review of the first full pass gave C1 to C8, the review of the ECO 1 plan gave E1 to E5, the review of the
release 1.2 plan gave P1 to P5, and the review of the release 1.3 plan gave M1 to M5. The review of the release
2.0 plan gave three more, which stand in their own table below as R1 to R3 of that review.

Bench runs are named by their plusargs (``test=workload``), and model cases by their file in the test cases
folder.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first-beat budget left out the front end and the pre-trigger history, so a 512-sample pulse with 24
       history samples reported at 596 clocks against 584.
     - high
     - L counts history, body and tail, pulse end is the last captured pair at the port, the top divider is radix
       4, and the alignment starts once the leading 50% fraction is ready.
     - ``test=workload`` (``first_beat_cycles``), ``test=random`` with the largest ``PRETRIGGER`` and ``TAIL``
   * - R2
     - A reset of one domain alone during a register access let ``reg_ack`` rise over lost data, and a repeated
       access then paired every later read with the previous one's data.
     - high
     - Either reset clears both halves of the crossing, an acknowledge in flight is discarded, and an aborted
       access is done once or not at all.
     - ``test=resets``, ``test=crossing`` (each reset in every cycle of a transfer)
   * - R3
     - A withheld credit let the ring writer lap the reporter, so a torn record went out and 47 were lost
       uncounted.
     - high
     - With reports enabled the writer never overwrites an unsent record; the engine waits and later pulses are
       dropped and counted. ``SEQ`` stands in words 0 and 19.
     - ``test=chain`` (long credit stop)
   * - R4
     - The north macro row needed 1,797.76 um with halos in a 1,745 um core.
     - high
     - Capture buffers and ring pair N on the north edge, template and ring pair S on the south edge, chain
       channel between them.
     - ``make floorplan-check`` in CI, placed layout picture
   * - R5
     - graupel_pair had no room for its chain port buffers at the north and south edges.
     - high
     - The pair has a margin on all four sides.
     - graupel_pair sign-off, electrical check (port buffers at all four edges)
   * - R6
     - A 1,500-sample pulse wrapped the buffer, the count and the sum, and reopened a capture without a leading
       edge.
     - medium
     - Capture closes at 1,024 samples, flags the record as truncated, and re-arms only below the close
       threshold.
     - ``test=lengths``
   * - R7
     - Alignment read the next template's masks past T and stale words for negative k + d.
     - medium
     - Each template has a base, a length and an edge, and only k < T with k + d inside the capture is tested.
       The record gives the tested window range.
     - ``test=random`` (four templates, d of both signs)
   * - R8
     - A crossing fraction could reach 64/64, which 6 bits store as 0.
     - low
     - The bracket is e[k] <= V < e[k+1], mirrored on the falling edge.
     - model cases with samples on a level
   * - R9
     - Two ends of a link released a clock apart could lose the first credits.
     - medium
     - A receiver grants 4 clocks after its own release, and the chip's receiver shares ``rst_core_n``.
     - graupel_pair bench ``test=release``
   * - R10
     - About 590 SRAM inputs missed hold at the fast corner, and the insertion targets put the SRAMs on the 1.9 ns
       floor.
     - medium
     - Registers aimed at 2.45 ns, SRAM clock pins at 2.0 to 2.2 ns, a delay cell budgeted on each SRAM address
       and data input, bit masks tied.
     - sign-off hold at fast and slow, ``make clock-insertion``
   * - R11
     - Model-based chain timing at the pair differed from flat by about 0.13 ns.
     - medium
     - Views written one corner a session, without driving cells, with the derates inside the macro.
     - ``make pair-flat``
   * - R12
     - A ring pair put 372 pins into a 50 um channel with no room for the read registers.
     - medium
     - Both banks of a pair face the same way, and one bank's pins face a 100 um channel.
     - global route with no overflow, run record on Metal2 capacity
   * - R13
     - A pulse with a top below twice the close threshold had no falling 50% crossing inside the capture.
     - medium
     - A tail of ``TAIL`` pairs is captured after close.
     - ``test=random`` (top just above the open threshold)
   * - S1
     - Four channels share a chain, and nothing in a record said which channel sent it.
     - medium
     - ``CHANNEL`` register, carried in bits 23:22 of word 0.
     - ``test=registers``, graupel_pair bench
   * - S2
     - A reset of the other domain ended a write strobe asynchronously, so a threshold could load half its
       bits.
     - high
     - The other domain's reset is synchronized on assertion too, and clears that half at a clock edge.
     - ``test=crossing``, crossings sign-off
   * - S3
     - Noise above 10% in the pre-trigger history was taken as the 10% crossing, giving a rise time of 29 samples
       instead of 3.
     - high
     - R10 is the last 10% crossing before R50 and R90 the first after it, mirrored on the falling edge.
     - model case with history noise, ``test=random``
   * - S4
     - A pulse starting in the previous capture's tail was either measured without a leading edge or lost
       without a count.
     - medium
     - A high pair in the tail closes that capture (flag cut) and opens one in the other buffer with its own
       history, or is a counted drop.
     - ``test=lengths``
   * - S5
     - Clearing ``REPORT_ENABLE`` in the middle of a record could tear it or block the chain below.
     - medium
     - The change takes effect at a record boundary, the record in flight is finished and its slot protected.
     - ``test=chain``
   * - S6
     - After a core reset, a repeated access could acknowledge the host's next request with the old data.
     - high
     - The ``clk_reg`` half winds up a request that fell before its acknowledge without raising ``reg_ack``.
     - ``test=resets`` (host holding ``reg_req`` across a core reset)

Review of the first full pass
-----------------------------

The landed block, its flow and its documents were read against the requirements and against what chip
integration needs, after the first release run. The findings are gaps rather than failing checks, and each is
covered by a run or check of the release run (``runs/release-1.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - C1
     - The flow had no ECO stage, so a last fix or a later change would need a new placement.
     - high
     - A scripted stage on the routed database (``make eco``) times the layout as sign-off does, repairs only
       the endpoints under its margins, legalizes the new cells and reroutes only the touched nets.
     - ``runs/eco1-hold.rst`` (a run with something to fix and one with nothing), sign-off routing, slack
   * - C2
     - graupel_pair ended SIGNOFF OPEN on its size check, since its limits gave no planned cell count.
     - high
     - The limits plan 4,000 cells for the pair.
     - sign-off size of graupel_pair
   * - C3
     - The constraints set no transition limit on clock paths, so the hand-off SDC gave the chip no clock
       design rule.
     - medium
     - 0.30 ns on every clock path and 1.5 ns elsewhere, in both modes at both levels, derived in the physical
       notes. ``make clock-slew`` reads every clock pin at each corner and mode.
     - ``make clock-slew`` and ``make clock-slew-bad``, sign-off electrical
   * - C4
     - Fast-corner hold was +0.049 ns in the block and +0.044 ns in the pair, under the flow's repair margin of
       0.06 ns.
     - medium
     - The ECO stage holds hold at the fast corner to 0.08 ns as sign-off reads it.
     - sign-off slack at the fast corner
   * - C5
     - The placed picture predated the reset trees, and the run record predated three bench commits.
     - low
     - The placed picture is removed, and the record is renewed by the release run.
     - sign-off record
   * - C6
     - There were no integration notes, and the pair's notes describe a test top rather than a column of four.
     - high
     - ``doc/integration.rst``.
     - read against the hand-off files of the release run
   * - C7
     - The abstract blocks every layer up to TopMetal1 and the GDS had no fill, so the chip could not meet the
       kit's density rules over the block.
     - high
     - Metal fill on Metal1 to TopMetal1 in the database and Activ fill in the GDS, none on TopMetal2.
     - sign-off DRC with the density rules on, ``runs/fill1-density.rst``
   * - C8
     - The hand-off views were built but neither committed nor held equal on a rebuild.
     - medium
     - The abstract, the Liberty views and both levels' constraints are committed in ``views/``.
     - sign-off rebuilt
   * - E1
     - Both counters are clocked through gates whose enables are their count events, so a clear put into the
       next state alone never reaches a saturated ``DROP_COUNT``, whose gate stays shut.
     - high
     - The ECO 1 patch opens each gate on a counter write as well, and the ECO copies both enable cones.
     - ``test=counters`` (write to a saturated ``DROP_COUNT``, write to ``PULSE_COUNT`` with no pulse in
       flight) on RTL and on the ECO's final netlist
   * - E2
     - Read-then-clear loses the events counted between the read and the clear, 30 core clocks at best and
       microseconds with a host in software.
     - high
     - A write subtracts the written value (floored at 0 for ``DROP_COUNT``, modulo 2^16 for ``PULSE_COUNT``),
       so writing back what was read keeps the later events.
     - ``test=counters`` (drops between the read and the write-back)
   * - E3
     - A counter write is not idempotent, so an access served afresh after ``rst_reg_n`` or retried after an
       abort subtracts twice, and an aborted one may not subtract at all.
     - medium
     - The interface note gives each outcome in "Where requests meet".
     - ``test=counters`` (aborted access, ``rst_reg_n`` and ``rst_core_n`` during a counter write)
   * - E4
     - The frozen placement fails if the timing repair resizes a released cell and legalization moves it, and
       bounds on rerouted nets taken from the cones alone are exceeded by the router's disturbance of
       neighbouring nets and the new fill.
     - medium
     - The ECO locks every released cell through its repairs and legalizations and resizes none, and the
       targets' bounds add the disturbance that the first ECO run measured.
     - sign-off frozen and goals of ``graupel_pte_eco1``
   * - E5
     - graupel_pair's design file names the released RTL, so a pair run on the ECO's block would simulate
       revision 1 under a revision 2 layout.
     - high
     - The pair's ECO run has its own design file and configuration, which name the patched RTL.
     - bench and gate-level runs of ``graupel_pair_eco1``, ID read in both instances
   * - P1
     - A spare flop with its clock tied low is an unclocked register, which sign-off's constrained check fails,
       so release 1.2 could never pass.
     - high
     - Each spare flop is a sink of the nearest clk_core leaf with room under the fanout limit, with data, scan
       and reset held low. [frozen] lists the spare flops as exceptions, and the clock checks count them as
       sinks.
     - sign-off constrained, frozen and clocks of ``graupel_pte_eco2``, ``make eco2-clock-insertion`` and
       ``eco2-clock-slew``
   * - P2
     - The fill's timing bound was to be settled on release 1.1, while ECO 2 reroutes, refills and repairs, so
       the layout that ships would carry an unmeasured bound.
     - high
     - ECO 2 times and repairs after its route as the ECO stage does, and grounded-fill timing of the layout
       that ships is an own check of make signoff (setup at slow not negative, hold at fast at least 0.05 ns).
     - ``make fill-bound-eco2`` and ``fill-bound-bad``, ``runs/fill2-bound.rst``
   * - P3
     - A trial metal-only change that drove a spare flop's D and kept its clock, reset and scan ties changed
       nothing observable and tried none of the joins where a real use fails.
     - medium
     - No trial in release 1.2. The first metal-only change will put a spare flop to work with its clock, reset,
       scan enable and chain joined in metal.
     - that change's sign-off with [frozen] keep ``base_layers`` and its scan shift run (not yet made)
   * - P4
     - The floorplan check followed a spare flop's open output and stopped, and checks that set spares apart by
       name would pass a used spare flop that is on no chain.
     - medium
     - Spares are found by their connections, every own check runs with spares present, and a used spare is a
       functional cell.
     - ``make eco2-checks`` on release 1.2, with ``eco2-scan-unchained-bad`` (a used spare flop off the chains)
   * - P5
     - 270 cells in clusters of 12 to 16 gave 17 to 22 clusters, fewer than the rows need for a reach of
       120 um, and clusters in the full rows near the register crossing would be pulled apart.
     - medium
     - 30 clusters of 12 cells, derived from the rows in the physical notes, each placed into free sites, flops
       first, with the distance measured to placed spares.
     - ``make spare-distance-eco2`` and ``spare-distance-bad``, ECO 2 record
   * - M1
     - ECO 1's cone method ends a cone only at names that both netlists share. The saturation has no name, so
       each lane's shifter OR and the whole bit-5 and bit-16 read muxes would be rebuilt, about 70 to 80 cells
       against one of each function per cluster.
     - high
     - The change is a difference against release 1.2's netlist. Ten released nets (both lanes' saturation,
       ``power_valid``, the write strobe, two address decodes, the register-range decode, write data bit 5 and
       the two read-mux bits) are found by simulation and each is proved equal to its release 1.2 RTL
       expression before the ECO starts, which stops on a source without a proof. Only the set term, the next
       state with its clear and the OR into ``core_rdata[5]`` and ``[16]`` are built from spares.
     - ``make eco3-sources`` and ``eco3-sources-bad``, sign-off equivalence of ``graupel_pte_eco3``, spares used
       in the ECO 3 record
   * - M2
     - The clear needs the write strobe, the address decodes and the write data, which also feed ECO 1's
       DROP_COUNT cone (+0.154 ns, +0.023 ns with the fill grounded). A margin on new paths alone misses the
       loss where a source net gains a load and is routed again whole.
     - medium
     - Each source joins its new load after the global route, so that its released wire stays and only the
       branch is routed, and a source whose loads lie far off is tapped by a spare buffer beside its driver.
       Every endpoint keeps 0.15 ns of setup at slow, or its release 1.2 slack less 5 ps, and 0.08 ns of hold
       at fast. The grounded-fill check runs on the ECO's layout before it becomes the final one.
     - ECO 3's per-endpoint report against release 1.2, ``make fill-bound-eco3``
   * - M3
     - The plan bounded I²+Q² below 2^23, but both inputs at -2048 give exactly 2^23, which at SHIFT 7 is
       65,536 and clips.
     - medium
     - The bound is at most 2^23. Nothing clips at SHIFT 8, and that input clips at SHIFT 7.
     - bench ``test=clipped`` of ``graupel_pte_eco3`` (SHIFT 7 and SHIFT 8 with both inputs at -2048)
   * - M4
     - A chain hop beside the register crossing can land on a synchronizer's first stage, whose Q the stitch
       sends straight to its second stage, and the nearest ``scan_en`` buffer may already drive 8 loads.
     - medium
     - The hop skips every first stage of a synchronizer on either side, and SCE joins the nearest
       ``scan_en`` buffer with fewer than 8 loads.
     - sign-off crossings and electrical of ``graupel_pte_eco3``, ``make eco3-scan-sim`` and
       ``eco3-scan-used-unchained-bad``
   * - M5
     - Ungated clk_core leaves with room lay 259 and 269 um from the east edge's spare flops, so a used flop's
       clock join is long, and a touched net routed again whole would move wire off the held TopMetal1.
     - medium
     - The used flop is taken among the spares already on an ungated leaf, so no clock pin moves. Released
       wires stay, new wires keep off Metal5 and TopMetal1 in the global route, and the layers held are those
       that the change leaves untouched, TopMetal1 and TopVia1.
     - ``make eco3-clock-insertion`` and ``eco3-clock-slew``, sign-off frozen of ``graupel_pte_eco3``, the mask
       report

Review of release 2.0
---------------------

The release 2.0 plan was read against the make files of releases 1.0 to 1.3, the flow's placement and scan
stitch, the view writers, the ECO 3 patches and the release 1.3 record. Three faults were found, each with a
failing case. The power comparison, reads that stop once the crossings are found, and views that keep the
clk_reg insertion were also checked and are not faults.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``rtl/`` holding release 2.0's RTL and ``tb/`` the locked release 1.3 benches, ECO 1's and ECO 3's
       patches no longer apply, the release 1.0 build would synthesize release 2.0's RTL, and release 1.3's
       final layout, the start of release 2.0's frozen check, could not be built. Release 2.0's changes to the
       flow and the view writers would also change the rebuilt views of releases 1.0 to 1.3.
     - high
     - Releases 1.0 to 1.3 are built from release 1.3's release commit, taken from the history into a tree of
       their own (``make r13-TARGET``, the ECO targets keep their names), with their own RTL, benches, flow and
       view writers. Release 2.0's frozen start is release 1.3's final DEF from that build. The open item
       ``spare_distance`` stays, narrowed to releases 1.2 and 1.3.
     - ``make signoff-all``, the final DEFs of releases 1.0 to 1.3 equal to the release 1.3 run's, CI's function
       checks of each release on its own RTL and bench (release 2.0 record)
   * - R2
     - The locked benches cannot tell whether a clip in the clock of a clearing write keeps CLIPPED set, and
       sign-off's equivalence holds release 2.0's layout only to release 2.0's RTL. A rescan that reads only
       near the edges and misses a drooping pulse's 90% fall crossing passes the same way.
     - high
     - The RTL with the ECOs written in is proved equal to release 1.3's patched RTL before any power change.
       Each later change is proved equal to the RTL before it with the macros' enable pins left out, or, where
       it moves a macro read or a record, run beside release 1.3's RTL with every record word, register read
       and chain word compared in order. A change that fails either is dropped.
     - ``make equivalence-r13`` and ``equivalence-r13-bad`` (CLIPPED cleared first), ``make side-by-side``,
       ``side-by-side-bad`` (a rescan whose backward reads stop after 12 words) and ``side-by-side-droop-bad``,
       ``make equivalence-step`` for each change (power changes record)
   * - R3
     - The scan stitch chains every clk_core scan flop after global placement. A spare flop placed with the
       design would be stitched, and with its reset and SCE held low its chain would shift zeros, and its
       wired SCD and Q would no longer count it as a spare.
     - high
     - Spare flops join no chain. The stitch leaves out every flop whose reset is held low by a tie cell, and
       the scan shift check runs with the pool in place.
     - ``make scan-sim`` and ``scan-sim-bad`` on release 2.0, sign-off structure and slack of
       ``graupel_pte_r2``, the spare count of ``make spare-distance``

Review of release 3.0
---------------------

The plan of the 150 MHz derivative was read against the requirements, the earlier findings, the locked limits and
benches, release 2.0's RTL, constraints, flow, make files and records, the SRAM macros' Liberty and LEF files and
the sign-off tool's notes. Two high and three medium faults were found, each with a failing case. The 512-deep
read at 6.666 ns (-0.70 ns) against the 256-deep one (+0.67 ns), the macro area share, the energy per access,
the 22.7 mW goal and the room that release 2.0's engine leaves for added stages were also checked and are sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The 256-deep macros are 118.78 um high with every signal pin on one long edge, and ten of them need
       4,904 um of macro width against about 1,430 um a row. Two stacks with 100 um pin channels in the 2:1
       outline that 53% gives leave 117 um of rows between them, and the outer macros' buses must leave
       through the channels' ends.
     - high
     - The floorplan is drawn with its channels before the outline is frozen, and three arrangements are
       compared through global route at the 53% outline. If none routes without overflow and meets placed
       timing, the outline is sized for the best one and the miss is listed.
     - ``make arrangements`` (floorplan record of release 3.0), the floorplan check on the frozen outline
   * - D2
     - Release 2.0's side-by-side run compares drop bursts in order, and which pulses a burst drops depends on
       the engine's time, so a correct derivative with a longer engine fails it. The locked run that reads the
       ring during writes also times its reads from the first beat.
     - high
     - Records and chain words are compared in order only for pulses that find both engines idle. Drops, busy
       bits, ring status and reads of a slot being rewritten are judged by the locked benches and by cases one
       clock either side of the engine release. Release 2.0's bad inputs and a wrapper that selects the wrong
       half must still fail the run.
     - ``make side-by-side`` with ``side-by-side-bad``, ``side-by-side-droop-bad``, ``side-by-side-half-bad``
       and ``side-by-side-late``, ``make side-by-side-cases`` with ``side-by-side-cases-bad`` and
       ``side-by-side-cases-history-bad``
   * - D3
     - A stage designed to the first plan's 5.7 ns of logic takes nothing for gated captures that arrive up to
       0.33 ns ahead of the launch, the grounded fill's 0.17 ns or its 0.10 ns margin, so release 2.0's worst
       path, +0.471 ns at 8.0 ns, reads about -0.86 ns at 6.666 ns.
     - medium
     - The RTL is pipelined to about 5.1 ns of logic and wire at slow, judged on the synthesized netlist with
       the clock gates' insertion counted.
     - RTL records of the engine and the periphery at 150 MHz, placed timing at the first placement, ``make
       fill-bound-pte`` on the derivative
   * - D4
     - At graupel_pair, rst_core_n carries the view's 2.45 ns setup arc (the test-mode bypass through six
       sg13g2_buf_1 of the core reset tree into clock-gate enables), about 2.7 ns of hold padding and a
       1.667 ns input delay, which leaves about -0.38 ns of setup at 6.666 ns.
     - medium
     - The clock gates take their reset term from the synchronized reset ahead of the test-mode bypass, so
       that the setup arc falls to about 1.5 ns, and the integration notes derive the pair's window again.
     - sign-off of ``graupel_pair_f150``, ``make pair-flat`` on the reset arcs
   * - D5
     - CI took 18.5 to 20.5 minutes, 17.3 to 19.2 of them in the function checks of eight configurations, and
       the derivative adds two configurations, a synthesis with ten macros and its proofs.
     - medium
     - CI runs the lock and the function checks of the derivative and of release 2.0. Those of releases 1.0
       to 1.3, fixed by their release commit, move to ``make signoff-all``.
     - CI's time on a clean clone, in the releases document (Continuous integration)

Findings after release 3.0's first full pass
--------------------------------------------

The records of the first full pass (``runs/f150-first-pass.rst``) and the runs that followed it left eight
points, each with a failing or thin case. They were settled as below before the release run, with the RTL
frozen.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - graupel_pair's ``cho_`` outputs had +0.051 ns of setup at slow, and -0.142 ns in a build whose
       ``rst_reg_n`` pin sat one track lower, since the tree put u_ch1's chain output registers behind their
       gate and two levels of its tree. Moving them earlier alone gained 0.03 ns, because the block's ``cho_``
       outputs must hold against the registers' mean at fast, so the arc follows the mean insertion.
     - high
     - The chain output registers hang on a branch of their own off the register tap, padded to 2.00 ns; the
       trunk is fast enough that the registers reach their aim by padding; the pair feeds both clock pins
       from one root buffer; a flop that drives an output pin passes the scan chain on through a buffer of its
       own.
     - closure record of release 3.0, sign-off of ``graupel_pair_f150`` in the release run, ``make
       clock-insertion``, ``make pair-flat``
   * - F2
     - The template's lower read registers stood a mean 260 um from their macro pins, so the macro's access and
       a long wire sat in one path, the block's worst at placement (+0.334 ns).
     - medium
     - A placement weight on each macro data output net that reaches a register; fences along the pin edges
       did the same for 5% more wire and were not kept.
     - read-register record, ``make read-bus``
   * - F3
     - The global route's tightest area lay in the middle of u_cap0's pin channel at 102 to 109% of what
       detailed routing can fill, where the repairs after global placement took the cells to 93% of the area.
     - medium
     - A partial blockage of 50% between the mouths of each capture channel, for global placement only.
     - closure record of release 3.0, the global route's report in each build
   * - F4
     - The placement's repair gave each of 442 shared macro tie pins its own tie cell again, and two tie nets
       side by side at u_cap0's BIST address pins left a Metal2 spacing marker that two more routes did not clear.
     - medium
     - The shared tie nets are held; the ECO stage routes the nets of any marker left again.
     - closure record of release 3.0, the ECO stage's marker count
   * - F5
     - At one lane, which the requirements accept, the locked ``test=registers`` run fails on both RTLs with a
       record that differs from the model's, and with takes held back 31 clocks it fails at two lanes too. The
       pulses of its ring part come 83 to 91 clocks apart where no drop is allowed, while the engine may take
       up to 2L/LANES + 88 clocks, so a legal drop is judged a fault. One lane also misses the first beat's
       L + 72 clocks on ``test=workload`` (827 against 586).
     - medium
     - The bench's fault, not the RTL's. The proposed bench keeps the gaps and accepts a drop only where the
       engine may still hold both buffers by its bound. The first-beat bound needs two lanes, as the plan sets.
     - ``make bench-lanes``, ``bench-lanes-bad``, ``bench-take-late``, ``bench-take-late-bad`` (one-lane and
       late-take records, record of the proposed benches under sign-off's bench)
   * - F6
     - The interface notes did not say in which clock a released capture buffer is free again, nor what a pulse
       that ends in that clock gets.
     - low
     - The notes give it (section Detector), with cases one clock either side and their history.
     - ``make side-by-side-cases``, ``side-by-side-cases-bad`` and ``side-by-side-cases-history-bad``
   * - F7
     - Sign-off's mutant run of the first pass left ``u_measure.read_used0`` never reset,
       ``u_tmpl.read_pending[1]`` and ``u_align.window_write`` stuck at 1, and a history count that a core
       reset does not clear passes every locked run.
     - medium
     - The first two are equal to the RTL at every port (argued and run in lockstep); a new window check
       catches the third; the proposed benches add it and the core reset, register reset and ring read checks
       inside the locked runs, within sign-off's twelve runs.
     - ``make survivors``, ``survivors-bad``, ``bench-parts``, ``bench-parts-bad`` (survivor record of
       release 3.0, record of the proposed benches under sign-off's bench); the benches are locked in ``tb/``
   * - F8
     - The power goal of 22.7 mW was met by 0.32 mW by our estimate, and each layout change above moves wire
       and buffers.
     - low
     - Sign-off's power and the estimate are read again on the release run's layout.
     - sign-off power of ``graupel_pte_f150``, ``make power-estimate`` in ``make signoff``

Review of release 4.0
---------------------

The plan of release 4.0, release 3.0's block in the chip's slot of 1,620 x 810 um, was read against the
requirements and the whole plan. No flow was run for the review, and its figures were recomputed from the
plan's own numbers. It was held on a first draft with a 1,600 x 800 um outline. Three high and two medium
faults were found. The 7.7% cut in die area, the ring column's height, the power goal at the same energy per
clock and the shorter trunk, which padding at the tap can make up within the insertion window, were also
checked and are sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Release 3.0's regions placed at 67 to 79% while the core outside the macros was 52.7% full, so halos,
       channel mouths and blockages took at least 175,000 um² of it. The macros and their 20 um halos do not
       shrink with the outline, so at 1,600 x 800 um the rows would hold cells at about 86% at first placement.
     - high
     - A die of 1,620 x 810 um; 20 um halos on the pin edges only and 5 um on the others; the cell area
       recovered in the netlist and layout to no more than release 3.0's 455,093 um²; the row area and the
       density of each region derived for every arrangement.
     - ``make arrangements`` and the floorplan record of release 4.0 (580,951 um² of placeable rows, 70.4% at
       first placement, global routes with every gcell edge within its tracks); ``make cell-area`` in the release
       run (430,466 um² final, 5.4% under release 3.0's)
   * - A2
     - The first draft put graupel_pair_r4 in exactly two instances' footprint, with no room for the pair's
       port buffers, the hold padding of the resets, the shared clock feed and the ring.
     - high
     - The pair's die is derived from the instances' LEF size and margins, as release 3.0's pair derives it
       (1,704.48 x 1,697.22 um).
     - sign-off of ``graupel_pair_r4``, ``make pair-flat``, ``pair-tm2``, ``pair-final-bad``
   * - A3
     - The outline fills the core outside the macros to about 60.7% against the requirements' 53%, and the
       draft set the requirement aside, so the floorplan check would either fail on every run or hold no
       figure.
     - high
     - The 53% stands, the miss is listed for graupel_pte_r4 with its figure and cause (the chip's slot), and
       the floorplan check holds the figure that the outline's derivation gives (57.8%) within 2 points.
     - ``make floorplan-check`` (57.1% placed in the release run), ``floorplan-bad``, the open item
       ``floorplan_utilization_r4``
   * - A4
     - A check that compares ``rtl/`` with release 3.0's file by file would contradict the plan's allowance
       for an RTL change with a reason, and a change that moves cycle timing would be covered by no proof.
     - medium
     - The check fails on any file that differs and is not listed with its reason in the physical notes; a
       change that keeps every register's function is proved equal, and one that moves a record or a read in
       time is run beside release 3.0's RTL.
     - ``make rtl-check`` and ``rtl-check-bad`` (no change listed)
   * - A5
     - "At most 22.7 mW both ways" did not say what the project's estimate covers.
     - medium
     - The estimate is sign-off's power with each macro's part taken from the counted joint states of its
       enables, held to 22.7 mW like sign-off's ``power_mw``.
     - sign-off power of ``graupel_pte_r4``, ``make power-estimate`` and ``power-estimate-bad``

Findings after release 4.0's first full pass
--------------------------------------------

The first full pass of release 4.0 (``runs/r4-first-pass.rst``) was read against the requirements and the
plan. Three points were settled before the release run, with the RTL and the outline unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The pair's TopMetal1 margin straps stop 1.64 um short of the instances, so a margin row whose rail
       lies within about 2.3 um of an instance edge gets no via to them. Where the rows' rounding put a rail
       there, the first build read 0.423% of the pair's 0.5% share on VDD, and stacking the blocks from the
       north margin only moved the gap to the rail below u_ch1.
     - medium
     - Metal4 stitches beside every other pair of margin straps run up to the instances and take a via to
       every rail that they cross, one every 30.72 um on each net, so no rail depends on the rows' rounding.
     - sign-off static drop of ``graupel_pair_r4``, ``make pair-ir-margins`` and ``pair-ir-margins-bad``, and
       the pair grid record's build of the old stacking (0.028% against 0.423%)
   * - B2
     - Flop reset ties shared by a fixed grid of 30 um squares left loads that a square's edge parts from
       their neighbours, about 240 tie cells more than a grouping by nearest neighbour.
     - low
     - Loads of one kind that fit in a 30 um square placed where they are share the tie cell nearest their
       middle, up to eight a cell.
     - ``make cell-area`` on the release run, sign-off's electrical and routing checks, ``make scan-sim`` and
       ``fourstate``
   * - B3
     - The physical notes opened with earlier releases, so a reader of the released design found release 4.0's
       floorplan, clock tree, grid and margins after them, and the weak drivers on the worst path were named
       only in a run record.
     - low
     - Release 4.0's sections come first and earlier releases' sections are marked in their headings. The
       worst path's size-1 drivers on long nets are named with their slack and the reason they stay.
     - the physical notes, sections Release 4.0 floorplan to Release 4.0 cell area
