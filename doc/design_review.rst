Design review
=============

The plan of the classifier was reviewed by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the boundary
and the corners, the clock and power plans, and the hazards of the decision
loop. Each row below gives the failing case, its severity, the fix that the
specification now contains, and the test or run that covers it. Rows R1 to R11
come from the first review of the plan, rows R12 to R17 from a second reading of
the plan and the requirements, and rows R18 to R21 from a reading of the
signed-off design and its tests. Rows R22 and R23 come from a reading of the
change plan of metal revision 1 (release 1.2) against the specification, the
RTL and release 1.1's final netlists, before the change lists were written.
That reading also worked every changed register's next state against the RTL
in every state, the functions and loads of the nets named, the spares' cells,
kits, places and clocks, the clamps, and the meeting cases of the plan, and
found them correct. Rows R24 to R32 come from a reading of the clock-gating
plan of release 1.3 against the specification and the RTL, which worked the
enable of each of the 182 gates of the plan through every state of its unit (the stall and
bank write of a new symbol, spills, refinements, the last row of a candidate,
both resets and the state-driven clears, power-down and power-up, scan shift
and capture) and found every write of a hold gate's group and every use-gate
load that is read later covered, no enable unknown after the first edge of a
held reset, and the 12-cycle decision loop unchanged. A trace of release 1.2's
RTL against release 1.3's at the ports of ``cls_core`` and ``jbig2_cls`` on
every ``clk`` edge of the twelve testbench runs was identical. The results of
each test are in the testbench log of the run named in the last column and in
``runs/``. Rows R33 to R42 come from a reading of the plan alone, against the
requirements, after the repairs of release 1.3 (the labeler's queues and
engine for dense text, the clearing of ``FLAGS`` and the test-mode power
sequence). That reading found no deadlock and no record that depends on the
pacing of either stream, and found the merge copies, the clears after pixel
writes and the page end with pixel writes queued consistent. Rows R43 to R47
come from a reading of the loader's places (commit ``767e5ef``) against the
plan and the RTL, with probes bound into the loader and the pruner in the
simulator outside the repository. That reading found the places' words apart
from every feature entry and every feature write, every pruner access giving
way to a claim, the components in queue order, the new symbol in the next
mask, every place written before it is read, no deadlock with the queue, the
places and the halves full under back-pressure, and the 12-cycle loop unchanged.
Rows R48 to R51 come from a reading of the loader's park ring (commit
``340a960``) against the plan and the RTL, with probes bound into the loader in
the simulator outside the repository: every ring read hits a word written since
power-up and returns what was written, the pointers stay consistent, and no
unknown value leaves the feature SRAMs. That reading worked wraps from word 255
to 128, components of 1 to 4 and of 29 to 32 lines, parked generic regions, a
ring with exactly the room for the next component, a held component after a
parked one, the zero pairs' half and the pruner's accesses against the claims,
and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - The 64 slots fill while closed components wait for the lanes. Spilling whenever no slot is free makes the records depend on the pacing of both streams.
     - Hold ``s_axis_tready`` low while no slot is free and any slot is held by a closed component or is being cleared. Spill only when all 64 slots hold open components.
     - Bench run ``capacity``: a line at 64 components in progress and one with 65, then the same raster with slow raster pacing and random back-pressure.
   * - R2
     - serious
     - Rows indexed by ``y mod 32`` give one glyph different rotations on two text lines. A reused slot keeps old or unknown bits.
     - The loader starts at row ``T mod 32`` and pairs rows across words for odd ``T``. Slots are cleared when freed and at initialisation.
     - Bench run ``rotation``: one glyph at every residue of ``T mod 32`` and a small glyph in a slot freed by a 30 x 30 block. Power-cycle simulation of the final netlists (``make power-cycle``), in which the core restarts from X and a 64-line strip matches the model word for word.
   * - R3
     - serious
     - A new symbol decided after the next mask was built is missing from it, and a replaced entry can be compared half old and half new.
     - The next component's rounds start only after the decision and the new-symbol write. The new symbol's bit in the next mask is recomputed after the write.
     - Bench run ``bypass``: components n+1 and n+2 repeat n's new symbol stored in the first entries; full-dictionary replacement of a pending candidate.
   * - R4
     - serious
     - At power-up beat 0 is taken twice behind the clamp. At power-down a beat accepted between the idle sample and the clamp is lost.
     - Power-up clears the clamps while core reset is held. Power-down stops the raster at the end of the page, closes the input, waits for idle, then clamps.
     - Bench run ``power`` with ``s_axis_tvalid`` high across both transitions; records are checked word by word.
   * - R5
     - serious
     - ``axil_rst_n`` in ON enters OFF while ``pwr_ack`` is still high, and an immediate power-up reports ON while VDD_CLS falls.
     - The sequencer resets into the last power-down step and reaches OFF only once ``pwr_ack`` is low.
     - Bench run ``axil_reset``: the reset in every sequencer state, then an immediate power-up with a delayed ``pwr_ack``.
   * - R6
     - serious
     - In scan shift the sequencer's flops shift and clamp the chains, reset the core and drop ``pwr_req``.
     - In test mode the clamp enable is 0, ``pwr_req`` is 1, resets come from the ports and the core clock gate is open.
     - Bench run ``test_mode``; scan shift simulation of every chain of the placed netlists (``make scan-shift``, in CI); sign-off mode ``shift``.
   * - R7
     - serious
     - Metal1 rails and Metal5 straps both run east to west, so most rails in a channel float.
     - North-south Metal4 straps in the logic channels joined to every rail; at least 8% of TopMetal1 and Metal5 per rail.
     - Grid check at the floorplan and sign-off ``grid`` and ``ir`` at both levels.
   * - R8
     - serious
     - The starting outline puts the core above the 62% starting utilization after keep-outs.
     - 80 um always-on column, starting outline 4,750 x 1,357 um, outline set at RTL freeze from the measured cell area.
     - Utilization report of each placement in ``runs/`` and the floorplan check in CI.
   * - R9
     - minor
     - 100 candidates give a busiest bank of 10.4 rounds, and a single broadcast buffer adds 16 cycles per component.
     - Budget taken from the distribution, the broadcast buffer has two halves, 16 lanes.
     - Bench runs ``workload`` (``FIGURE component_cycles``) and ``saturation``.
   * - R10
     - minor
     - A label entry with box, count, centroid sums, slot and flags needs 78 bits.
     - The label table keeps box, count, slot and flags. The bottom edge follows from the line number and the centroid is computed by the loader.
     - Bench run ``limits``: the largest black count and components at the right edge of a 4,096-pixel line.
   * - R11
     - minor
     - The 512 x 64 SRAM's clock-to-output leaves 0.2 to 0.6 ns of the period, and its inputs need hold padding.
     - Every SRAM output is registered beside the macro with nothing in front. Hold padding is budgeted.
     - Placed timing of ``cls_core`` at the slow corner with SRAM paths reported apart; hold into SRAM pins at both corners.
   * - R12
     - serious
     - A component compared in a round that started before the previous decision can match an entry that this decision then overwrites.
     - Same fix as R3: the lanes start the next component only after the decision and its new-symbol write.
     - Bench run ``bypass``, full-dictionary part.
   * - R13
     - serious
     - Nothing marks the end of a page, so the last line's components never close and power-down hangs or loses them.
     - Register ``HEIGHT`` closes the page after its last line. Power-down waits for the end of the page before closing the raster input.
     - Bench run ``limits`` (component on the last line) and run ``power`` (power-down requested in mid-page).
   * - R14
     - serious
     - Either reset alone changes flops of the running domain between clock edges, so a beat can be lost or repeated.
     - Both resets are synchronized for assertion as well as release. The core reset reaches the core at a ``clk`` edge.
     - Bench run ``resets``: each reset alone in mid-traffic, minimum lengths in each phase of ``clk`` against ``axil_clk``.
   * - R15
     - serious
     - An empty mask behind a non-empty one is decided before the previous new symbol reaches it, giving a duplicate symbol.
     - The barrier of R3 holds for an empty mask too: its single empty round starts only after the previous decision.
     - Bench run ``bypass``: ``TOL_COUNT`` 10, the empty mask behind the new symbol.
   * - R16
     - serious
     - Always-on inputs drive the switched domain through antenna diodes while VDD_CLS is off.
     - Every input of ``cls_core`` is ANDed with the inverse of the clamp enable at the top.
     - Netlist check of the clamps on every input and output of ``u_core``.
   * - R17
     - serious
     - Equal weighted XOR scores have no stated winner, so the records depend on pacing.
     - Candidates are ordered by weighted XOR, then Hamming distance, then symbol number.
     - Bench run ``bypass``: equal scores broken by Hamming distance and by number.
   * - R18
     - minor
     - The core clock left running after power-down changes nothing at the ports, so no bench run sees it, though stopping the clock is a power-down step.
     - None in the design. The check reads the core's clock pin, which the sign-off bench may not do, so it runs in the simulator alone.
     - Clock probe of the simulator's runs (``make sim``, ``make sim-clock-broken``) and the core clock check of the power-cycle simulation of the final netlists (``make power-cycle``).
   * - R19
     - minor
     - The test-mode reset bypasses are plain multiplexers, so a change of ``test_mode`` together with a reset can glitch the internal resets.
     - Rule for the tester: change ``test_mode`` only while both resets are held low for their minimum lengths.
     - Bench run ``test_mode``, which follows the rule and asserts it on its own stimulus (``make sim-test_mode-broken`` shows the assertion firing).
   * - R20
     - minor
     - Test mode does not open the raster input, so after ``axil_rst_n`` in test mode no beat is taken.
     - Stated in the specification and the integration notes. The gate opens when the sequencer reaches ON, and scan capture reaches through it by loading its flop.
     - Bench run ``test_mode``: the input stays closed after ``axil_rst_n`` until ON, then takes beats.
   * - R21
     - minor
     - On the dense workload the lanes compare 0.67 candidates a cycle while rounds run, because each lane takes only its own bank's candidates and a component's rounds follow its busiest bank.
     - None. One bank per lane is part of the specified SRAM organisation, and the workload's cycles per component stay within the limit.
     - Round probe of the simulator's ``workload`` and ``saturation`` runs (1.00 in the rounds of the saturation case).
   * - R22
     - serious
     - The plan put the reset pins of the two new core flops on ``net22221``, which already drives eight reset pins, so the net would break the fanout limit of 8.
     - The change list takes ``net22197``, a branch of the same register-slice reset with four loads.
     - Expectations in ``layout/cls_core/eco-2.changes`` (``net22197 loads 4`` before the change) and the fanout check of sign-off on the final core.
   * - R23
     - serious
     - The new clear input ``cfg_threshold[14]`` reached the clear-edge flop through metal alone. Under the core's port budget, which holds inputs from the mean clock arrival, that flop's hold failed by about 0.19 ns and FULL's by 0.07 ns, where the ``flag_clear`` inputs have a delay cell.
     - Five spares of register-slice kit 1 in series (XOR and multiplexer as buffers, AOI21 and OAI21 as inverters, a buffer) delay the request before both flops.
     - Hold of sign-off on the final core, and the revision stage's report (``reports/7_final.rpt``, no endpoint under 0.1 ns at the fast corner).
   * - R24
     - minor
     - The enable of the extractor's beat copy (``u_gate_scan``, ``rtl/labeler_extract.v`` lines 302 to 307) is ``scan_load``, the scan step's next-state logic through two prefix chains over the beat, the push and the run FIFO's room, which the plan's own rule excludes. A gate's clock leads its registers by the gate and its sub-tree, about 1.4 ns in the present tree (1.55 ns at the clock pin of ``u_pruner.gen_mask_gate[6].u_gate_mask1`` against 2.91 ns at ``u_pruner.sel3``, ``build/cls_core/reports/cts_skew.rpt``), not one level. The Costs paragraph names the loader's ``accept`` and the broadcast enable as the deepest enables, which are one or two gates.
     - ``u_gate_scan`` now takes ``pending_valid``, a register that every ``scan_load`` implies, and the copy keeps its ``if (scan_load)``. The specification gives the measured lead of 1.1 to 1.4 ns.
     - Gating checks of sign-off's slack on the routed core at the slow corner, and the twelve bench runs with the enable probe after the change.
   * - R25
     - minor
     - Two enables take a port: ``u_gate_pending`` (``rtl/labeler_extract.v`` lines 226 to 231) takes ``accept``, so ``s_axis_tvalid`` and, through ``s_axis_tready``, ``raster_stop``, and ``u_gate_counters`` (``rtl/core_regs.v`` lines 68 to 73) takes ``counter_clear``. Their clock pins lie on port paths about 1.4 ns ahead of the mean arrival, from which the port budgets count, while sign-off's clocks check holds registers on port paths to 300 ps of the mean. Packer entry 0 (to ``m_axis_tdata``) and the extractor's ``pending_*`` (from ``s_axis_tdata``) are port registers below a gate.
     - Both gates are removed, and their registers take the clock in every cycle again (234 flops, about 1.5 mW of the predicted saving). The specification states that no enable takes a port of the core. A trace of every gate's enable cone in the synthesized core finds no other port.
     - Clocks and slack of sign-off on the routed core, and flat timing across both levels for ``s_axis_tvalid``, ``raster_stop`` and ``counter_clear``.
   * - R26
     - minor
     - The gate table adds up to 183 gates against the 182 of the text and the RTL: the pruner's stage and write registers have two gates (``u_gate_settings``, ``u_gate_write_entry``), not three. The new enable registers are 64 + 2 + 23 = 89 flops, not 82 (Gates and Costs). The row of the labeler's slot sets, close header, copy word and extractor holds 408 flops, not 451, and the loader's staging row 773, not 697.
     - The specification takes the counts of the RTL: 180 gates after R25 (179 once the free-slot set was ungated for the sign-off testbench), about 14,300 gated flops and 89 new flops.
     - Enable probe (``make enable-probe``), whose flop counts give the rows, and the placement's ``clock_gates.rpt``.
   * - R27
     - note
     - The sections Metal revision 1 and RTL freeze still say that ``REVISION`` 0 builds release 1.1's netlists byte for byte and that the RTL is frozen. The gates are instantiated outside the ``generate`` blocks, so ``REVISION`` 0 now builds release 1.1's function with 182 gates.
     - The specification says that ``REVISION`` 0 keeps release 1.1's function, not its netlist, from release 1.3 on, and that the freeze was lifted for the gates, which repeats the whole sign-off of both levels.
     - Sign-off's ``equiv`` and ``rtl`` checks and a whole sign-off of both levels on release 1.3's layouts.
   * - R28
     - note
     - The read-data gate assumes that a macro's output holds in every cycle without a read, a write with ``A_REN`` low included. The kit's behavioural model does so, and the RTL then loads the same values as release 1.2 in every cycle after the first read. ``read_last`` has no reset and is unknown until the first edge after power-up, but every macro's ``A_MEN`` and ``A_WEN`` come from flops with a reset, so it is known from the first of the eight edges of the held core reset.
     - None in the RTL. The specification rests the assumption on the macro's datasheet in the kit (operation table and timing diagrams), which shows ``A_DOUT`` changing only on a read or a write-through.
     - Gate-level power cycle (``make power-cycle``) and reset from X (``make reset-x``) on release 1.3's netlists, in which every flop and gate latch starts unknown. The RTL forms of both benches (``make -f tools/gls.mk gls-rtl``) pass.
   * - R29
     - note
     - The plan counts one undetectable fault a gate. A stuck-at-1 fault anywhere in a use gate's enable cone (``read_last``, ``read_delay``, ``compare_open``, ``far_open``, the terms of ``near_open`` and ``tree_open``) only adds clock edges, and in a hold gate so does any fault that forces one term of an enable high. Where a register keeps a write condition equal to its gate's enable (the FIFO entries, ``word`` of the loader's buffer), that condition's stuck-at-1 fault is masked too.
     - The specification counts these faults as the enable cones' and puts them well under 1% of the core's faults. No test patterns were generated for the count.
     - None yet. Scan shift of every chain of the placed netlists (``make scan-shift``) covers shift with every gate open.
   * - R30
     - minor
     - The plan's rule that nothing changes the cycle at which anything is seen at a port has no check of its own. The bench compares record words and register values, and the decision unit's assertion bounds one path, so a record or ``s_axis_tready`` delayed by a cycle would pass.
     - A make target that runs the twelve bench runs on release 1.2's RTL and on the current RTL with a port trace bound into ``cls_core`` and ``jbig2_cls``, and compares the traces.
     - The comparison run for this review: identical traces at both levels on all twelve runs (``make sim`` itself passes, ``FIGURE component_cycles 192``).
   * - R31
     - note
     - ``place_clock_gates`` puts a gate's origin at the mean of its registers with no check against macros or the distance to its enable logic. Gates with spread registers moved far in the present placement (``u_decision.u_gate_feature_entry`` about 600 um, ``u_pruner.u_gate_settings`` about 540 um), which lengthens their enable nets on top of the lead of R24. A gate that drives a block, such as the top's core clock gate, correctly stays.
     - None required. Legalisation moves a gate out of a macro, and a long enable net is repaired with the rest.
     - Gating checks of sign-off's slack and the electrical check on the routed core.
   * - R32
     - minor
     - The third cycle of the lanes' comparison window is not tested. A mutant whose ``compare_open`` drops ``read_delay[2]`` (``rtl/lane.v`` line 116, ``|read_delay[1:0]``) passed all twelve bench runs. It loses the totals' last addition, word 15 (rows 30 and 31 with their pairs to row 29), for the last candidate of each lane in a component's last round, which matters only where a component and that candidate differ in rows 30 or 31. The RTL as written opens the gate for reads 2 to 4 cycles ago and is correct.
     - The ``refinements`` case holds a 32 x 32 block and its copy without 12 pixels of rows 30 and 31, whose only candidate is the block, so ``X`` (64) and the Hamming distance (12) of its refinement record depend on word 15 alone. No case has a 31-row component, or such a best candidate among several rounds.
     - The mutant above fails the ``rotation`` run, which plays the new case, in Verilator and in the simulator, and passes it without the case (``runs/mutants-5.rst``). Before the case it survived, while eight other hand mutants of the enables (a dropped term of ``used``, ``absorbed_now``, ``slot_free``, the previous-line FIFO and the counters, a short tree window, the far broadcast a cycle early) each failed the ``workload`` run.
   * - R33
     - minor
     - ``STATUS.idle`` read as "no page open, no component in progress and no record word waiting", where "in progress" elsewhere means an open component. A page that ends with 16 headers queued and a record stream idle between one-word records would then read idle, and a power-down would cut off about 19 records.
     - The RTL's idle already needs every unit empty (labeler with its queues, loader, pruner, lanes, decision, packer). ``doc/interface.rst`` now says "no component in progress, queued or being classified".
     - No run powers down with headers queued. The idle term was read from ``rtl/cls_core.v``.
   * - R34
     - minor
     - Nothing said whether beats are taken while the core clears its slots after ``rst_n``. A beat in the first cycle after the reset would race the clearing of the slot words.
     - The extractor is enabled by initialisation-done. ``doc/interface.rst`` now says that ``s_axis_tready`` stays low after every core reset until initialisation is done.
     - No run offers a beat during the clearing. The rule was read from ``rtl/labeler.v`` (the extractor's enable).
   * - R35
     - minor
     - Entering test mode: the core's reset in test mode, the supply when test mode is entered from OFF, and the short power-off request that ``axil_rst_n`` makes from ON were left to the reader.
     - ``doc/integration.rst`` (Test) says that the core's reset is the ``rst_n`` port alone in test mode, to hold it until ``pwr_ack`` is high, and to keep ``VDD_CLS`` on across the short request.
     - ``test_mode`` run: from ON and from OFF, power-up and power-down in test mode with ``pwr_ack`` held high.
   * - R36
     - minor
     - The plan gave about 600 cycles of lane wait at each change of row and three different component counts, while its own measured figures imply about 730 to 770 cycles.
     - The specification derives the wait from the measured figures and explains the count at the widest line.
     - ``saturation`` run (dense strip, 194 cycles a component) and ``runs/throughput-1.rst``.
   * - R37
     - note
     - The 170 cycles of a dense line left out the walk after each line, which would add up to one cycle a previous-line run.
     - The specification says that the walk ends once every component not continued has closed, so inside a row of text it takes a few cycles.
     - As R36.
   * - R38
     - note
     - The gating table's savings add up to 90.3 mW, and the text said about 87.
     - The text gives the table's sum, about 90 mW.
     - The power record of release 1.3's sign-off.
   * - R39
     - minor
     - The ``FLAGS`` rule said both that a write clears only flags set before its edge and that an event at that edge leaves its flag set, which conflict for a flag that was already set when a second event came at the edge.
     - ``doc/interface.rst`` says that such an event merges with the earlier one, which the read shows.
     - ``registers`` run: the ``FLAGS`` walks of ``DROP`` and ``PAGE`` against a read and a write of 1, each from a cleared flag. No run sends a second event to a flag that is already set.
   * - R40
     - note
     - Clears act on the rising edge of the clear request, so two writes of 1 in consecutive ``axil_clk`` cycles would give one edge.
     - The write channel accepts at most one write every three ``axil_clk`` cycles, which ``doc/interface.rst`` now states.
     - None; read from ``rtl/axil_slave.v``.
   * - R41
     - note
     - The plan named only the loader's slot clear and did not say what clears the slots freed by a merge or by outgrowing 32 x 32, or whether that clear can wait behind the labeler.
     - The specification says that a clear engine beside the labeler's state machine clears them whenever the loader and the labeler's own writes leave the port free, so a wait for a slot cannot block it.
     - The runs whose cases hold spills and outgrown components (``capacity``, ``bypass``), with every record compared.
   * - R42
     - note
     - The Capacity text sent "the 65th component in progress" to a generic region, which is wrong when an open component has outgrown 32 x 32 and holds no slot.
     - The text now says a component that starts while all 64 slots are held by open components.
     - ``capacity`` run.
   * - R43
     - minor
     - A park's bitmap writes (16 for the 14 places of ``767e5ef``, ``2 ceil(h / 4)`` in the park ring) hold back the feature write of a new symbol, because the pruner's write gives way to every claim. In the workload run with the places the write took up to 29 cycles from ``feature_write`` to ``feature_pending`` falling, against 13 before, and the lanes waited for it 239 cycles in all.
     - None in this layout. The Throughput section gives the stall of up to about 29 cycles. Pausing a parked scan's slot reads while a feature write waits would bound it by the claims in flight.
     - ``workload`` run, ``FIGURE component_cycles`` (178).
   * - R44
     - minor
     - Parking while the next mask waits takes feature SRAM cycles from the screen of the mask after it: with the 14 places of ``767e5ef``, 26 a component, a screen took up to 267 cycles against 154, and the workload strip 179.7 cycles a component against 177.8.
     - The loader parks only while the next mask has waited 16 cycles for the lanes, which keeps the cost to text where the lanes are the slower side at times. The park ring writes and reads only the rows of the box, ``3 ceil(h / 4) + 2`` cycles a park, and the workload strip is back at 178. The Throughput section gives the cost.
     - ``workload`` run (178), ``capacity``, ``rotation`` and ``bypass`` runs (rows56 184, rows48 173, rising8 187, page8 183).
   * - R45
     - minor
     - The enables of the pruner's settings gate (``stage_take``) and of its eight ``valid`` gates (``valid_write``) now include ``!park_claim``, a decode of the loader's emit and claim state across the unit boundary, against the rule that an enable is a register, a state decode or a single gate of registered signals.
     - None in this layout. Both enables are timed as clock-gating checks at every corner, and the core meets them. Dropping ``!park_claim`` from the two gates' enables, while their registers keep the full write condition, would restore the rule.
     - Flow timing of the final core (``build/cls_core/reports/final_slow.rpt``) and sign-off's slack check.
   * - R46
     - minor
     - No committed run holds a parked component during ``rst_n``, record back-pressure or a power cycle: the power, resets, backpressure, registers, limits, axil_reset and test_mode runs park nothing.
     - None committed. The reading played page8 in place of the pages case in the resets run (8 places used at ``rst_n``), the backpressure run (14 places used) and the power run, and all three passed with every record compared.
     - None committed; a listed gap.
   * - R47
     - note
     - The plan's figures for rows48 and the workload and the residual above the lanes' figure came from an earlier step of the change, the 2,600-cycle budget did not say how many lines follow the widest, the units table gave the loader no memory, and the plan did not say that a place is read only after it is written, when a header leaves the queue, or that ``COMPONENTS`` counts then.
     - The plan gave them for the places of ``767e5ef``. It now gives the figures of the park ring (R50), the feature table's words 128 to 255 for the loader, and both rules.
     - ``make sim`` figures.
   * - R48
     - note
     - Two texts outside the change still named the places: a comment in ``rtl/pruner.v`` gave the loader words 128 to 253, and the README gave 14 places and 174 cycles for rows of 48 glyphs.
     - The comment names words 128 to 255 (``ada4b6d``), and the README the park ring and 173.
     - None; read.
   * - R49
     - note
     - The plan gave a park's cost as ``3 ceil(h / 4) + 2`` feature SRAM cycles, which has no ``h`` for a parked generic region.
     - The plan says that a parked generic region costs 2 (its first word's write and read).
     - Read from ``rtl/loader.v``.
   * - R50
     - note
     - The Throughput section said that the lanes do not run dry at a change of row and gave gaps of up to 806 cycles between records there, without the gaps within a row, so a reader could not tell an idle wait from a component of many rounds.
     - The plan gives the gaps within a row (153 on average, 444 at most) and says that 7 of the 112 changes of row on the 16 pages take longer than any gap within a row, by up to 362 cycles. On ``rising8`` a probe of the decision unit found no stretch of 60 cycles or more in which the lanes waited for a half.
     - The ``rotation`` run (``rising8``, 187) and ``runs/throughput-3.rst``.
   * - R51
     - minor
     - No committed run resets the core with ``rst_n`` while the park ring holds components and then compares records: the resets run parks nothing, and an ``axil_rst_n`` pulse that the reading sent with 90 ring words in use passed with no records compared after it. The header size that the loader derives at the head of an empty queue is unknown in RTL simulation; every use is gated by the queue's valid, but the gate-level netlist was not simulated for it in that reading.
     - None committed. Every ring pointer and count is reset, and no ring word is read before the loader writes it again.
     - None committed; a listed gap. The gate-level reset and power-cycle runs of the final netlists (``make reset-x power-cycle``) start the core from unknown state.
