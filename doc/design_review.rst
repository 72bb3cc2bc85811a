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
found them correct. The results of each test are in the testbench
log of the run named in the last column and in ``runs/``.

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
