Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix now in the plan, and the test or run
that covers it. Bench runs are the ``+test=`` runs of ``tb/merino_mac_tb.sv``.
R14 and R15 came from a second reading of the plan after RTL freeze, and
R16 to R19 from the review of the plan for the 1,066.7 MHz speed grade
(release 1.2), R20 to R24 from the review of the plan for spare cells
and the metal-only ECO stage (release 1.3), R25 to R29 from the
reading of the plan for the metal revision ``status_enabled`` (release
1.4), and R30 to R34 from the reading of the plan for release 2.0, the
all-layer revision B that folds that revision into the base.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sticky error flags kept in the APB domain miss one-cycle core
       events. A repeated accumulator tag gives a 1.1 ns pulse that a
       10 ns synchronizer samples about one time in nine, and two events
       in one APB period merge.
     - high
     - Flags are sticky levels in the core domain, read through
       synchronizers and cleared by a write-one-to-clear request through
       the control handshake.
     - bench runs ``apb`` and ``acc_hazard``: each flag raised once, read
       set, cleared, read clear
   * - R2
     - Reset, enable and format travelled south one cycle a tile against
       the northward wavefront. A reset held for 8 cycles turns 60
       wavefronts into partial sums delivered as valid results, and a
       disable does the same.
     - high
     - They go south to tile 0 and return north through three registers
       a tile, so each tile applies them exactly three cycles after the
       tile below, and the accumulator with the top tile's delay.
     - bench runs ``core_reset`` and ``disable``: every result is a whole
       wavefront or absent
   * - R3
     - A toggle-and-hold crossing loses APB writes made while the core is
       in reset, so format and enable written during bring-up read back
       set while the core keeps its reset values. An APB reset alone is
       the mirror case.
     - high
     - The core's copy is refreshed by a handshake that runs without
       pause, so after a reset of either domain it returns to the register
       values within five ``apb_pclk`` and five ``clk`` periods.
     - bench runs ``core_reset`` (writes during the core reset) and
       ``apb_reset``
   * - R4
     - The preload port had no start marker. After an aborted load of 100
       beats every later load is shifted by 100 beats, so slice k's
       weights land in slice k+5 with no flag, until a core reset.
     - medium
     - ``pl_first`` restarts the count, and a load restarted or changed to
       the other bank before it completes sets a sticky flag.
     - bench run ``preload``: an aborted load followed by a full one
   * - R5
     - With tile 15 loaded first, the writes go south while the wavefront
       goes north, and each weight set must serve about 380 cycles, not
       80 x D = 320.
     - medium
     - Beats go to tile 0 first and tile 15 last. The Interface chapter
       states the start window around the bank switch and that the reload
       is gapless.
     - bench run ``workload``: a reload every 80 x D cycles at 160 MAC
       per cycle
   * - R6
     - A zero element could set the alignment exponent. In E5M2, lane 0 of
       0x00 times 0x7B has an exponent sum of 31, so nine products of
       2^-32 fall far below it and are truncated, and the result is 0
       instead of 9 x 2^-32.
     - medium
     - Zero products are left out of the maximum exponent, in the
       specification, the model and the RTL.
     - the directed case in ``tests/cases/`` and bench runs ``special``
       and ``formats``
   * - R7
     - A valid slice added cascade data that was not valid. With the
       cascade stages gated by valid and no datapath reset, an idle block
       below keeps its last sum on ``casc_out_data``, and every result
       above includes it. The held value is unknown after reset.
     - high
     - A cascade input that is not valid is taken as +0. Cascade valid
       bits are reset and never gated.
     - bench runs ``cascade`` and ``sparse``, and the four-state reset
       simulation (``make fourstate``)
   * - R8
     - One clock gate per bank vector fails with writes of one element
       pair, because each of the five writes clocks all 80 bits, so four
       pairs are lost or 640 hold multiplexers a tile are needed.
     - medium
     - One gate per element pair (80 a tile at D of 8), each opening once
       per reload.
     - bench run ``preload``, which reads back every element of every
       vector through the datapath
   * - R9
     - Stacked blocks could not run separate dot products, because the
       abutted cascade cannot be cut, so block B always adds block A's
       sum.
     - medium
     - ``CTRL.CASC_EN`` enables the cascade input, and when it is clear
       the block entry forces ``casc_in_valid`` low.
     - bench run ``cascade`` with the enable clear and set
   * - R10
     - Tiles at 62% with a 5 um strip and 10 um channels give a block of
       48% against 58%.
     - high
     - Tiles are abutted with no channel and an even number of rows tall,
       the low channel is a few rows, the strip about 2.5 um, and the
       tile's utilization follows from the outline.
     - the floorplan check in CI (58.4% at placement) and the die area
       goal at sign-off (51,037.9 um2 against at most 53,948 um2, r29)
   * - R11
     - A full FP32 align in C1 does not fit behind the block's 390 ps
       cascade entry: 505 ps of arrival leaves 487 ps of logic at SS,
       against 650 ps in RVT for compare, fanout, five shift levels and
       the swap.
     - medium
     - C1 computes only the exponent difference and swap, C2 aligns and
       adds with leading-zero anticipation, C3 normalizes and rounds.
     - timing of the tile with the entry budget on ``casc_in_*``, at
       placement (r02) and in the tile's sign-off (r12)
   * - R12
     - D was to be fixed against the synthesized count, but the 313,000
       target is placed cells. Port buffers, hold buffers, the tree and
       the register-keep policy add 5 to 10%.
     - medium
     - D is set from the first synthesis together with one placed tile,
       with the register-keep policy on.
     - the cell-count record of the first synthesis and placement in
       ``runs/``
   * - R13
     - The 595 ps insertion limit was not split. In RVT a mid-height
       trunk of about 280 to 310 ps, a five-stage tile tree of about
       220 ps and the port driver leave about 10 ps with OCV.
     - medium
     - Trunk 330 ps at the tiles' clock pins and tile tree 250 ps at SS
       with OCV, each checked at its level, with LVT clock cells and
       abutted tiles for a shorter trunk. The block level's own
       flip-flops are leaves balanced to the tiles' leaves, so they are
       held to 595 ps and to 100 ps of skew against the tiles'
       flip-flops, not to the trunk's share.
     - ``make clock-insertion`` at each level and flat on the final
       layouts (r29): tile tree 168.0 ps, trunk at the tile pins
       194.1 ps, the block level's flip-flops at 333.2 to 357.0 ps
       against the tiles' 331.6 to 352.9 ps, 357.0 ps at every
       flip-flop and 25.4 ps of skew
   * - R14
     - Two stacked blocks run one dot product with a vector every cycle,
       and one write clears the upper block's ``ENABLE`` and ``CASC_EN``
       (or ``apb_presetn`` clears them). Slice 0 drops operands from
       edge r, but the entry forced ``casc_in_valid`` low from r as well,
       which is the cascade input of the wavefronts sampled from r - 7.
       Seven results lacked the whole lower block and set no flag. The
       release of a core reset gave the mirror case, seven results that
       held the lower block's sum alone.
     - high
     - The entry delays ``CASC_EN`` and the reset by seven cycles, the
       distance from S0 to C1, so a wavefront is added to its cascade
       input whole or dropped whole. ``ENABLE`` drops operands at S0 only
       and lets the cascade pass.
     - bench runs ``cascade`` (both bits cleared and set in one write
       under traffic), ``core_reset``, ``apb_reset`` and ``disable``, in
       which every result must be a whole wavefront or absent; the same
       runs fail on the former entry (r28)
   * - R15
     - No rule fixed the block's height. With an odd number of rows the
       block's top rail is VDD, and the next block abuts it in the same
       orientation with its VSS rail. One block alone passes DRC, LVS and
       the grid checks, and the short appears in fabric integration.
     - high
     - The block and the tile are an even number of rows tall and a whole
       number of tracks on every horizontal layer (the block 2,752 rows).
       The two-block stack checks that the supplies meet like to like at
       the seam and that the seam is DRC clean.
     - the floorplan check in CI (heights), and ``make stack-seam`` on
       the routed block (r28)
   * - R16
     - A release run compares its figures with ``runs/signoff.csv`` and
       cannot write it. The grade's configurations have no rows there,
       and the mission's rows move with the layout built at 937.5 ps, so
       a release run straight after the layout change fails its record.
     - high
     - All four configurations are run whole with ``--record`` on the
       final layouts, and ``runs/signoff.csv`` is committed with the two
       new names, before the release run.
     - the record run r37 and the release run that follows it
   * - R17
     - At 58.3% placed utilization against a ceiling of 59% over both
       levels, the fixed outline leaves about 1% of cell area. Closing
       the grade by upsizing would leave the window.
     - high
     - r33 measured what the grade needs with release 1.1's RTL: 2.0%
       more placed tile area, 59.6% over both levels. The exponent
       maximum became a tree (r34), synthesis runs at 937.5 ps (r35), and
       the repair closes the rest mostly by threshold-voltage swaps on the
       same footprints.
     - ``make check-floorplan`` in CI and in ``make signoff``: 58.3%
       placed over both levels (r37)
   * - R18
     - Both tile configurations judge one GDS, and the levels check
       takes the newest tile run on it, so a block configuration could
       count the other grade's tile run and its power. The grade's
       block then computes its IR drop with 3.88 mW tiles where about
       4.6 mW flow.
     - medium
     - Each block configuration names its own grade's tile run by the
       ``[[macro]]`` ``report`` key and counts that run's tile power in
       ``power.macro_mw``.
     - the levels and ir checks of ``merino_mac_g1067`` in r37
   * - R19
     - CI aims at 20 minutes and took 22.0 in r32; the grade could push
       it further.
     - low
     - ``.ci/run`` is timed in each run record. Past 20 minutes, CI lays
       out only the block through global placement on tile views written
       before routing, and the tile's routing stays in ``make signoff``.
     - the CI dry runs timed in r37 and the release run's record: 19.2
       minutes for ``.ci/run`` on a clean clone of ``4c485f3``, the
       layout built at 937.5 ps, so CI keeps its full layout
   * - R20
     - A dont_touch spare flip-flop stops the tree builder (ODB-0370), and
       a spare that repair or legalization moves is no longer where the
       spare list says.
     - high
     - Only spare gates, tie cells and tie nets are dont_touch. Every
       spare is fixed where it is created, and the spare list compares
       each spare's cell, place and orientation after routing with the
       placed DEF.
     - the clock tree stage of both levels in r39 (205 spare flip-flops
       on their trees) and ``make spare-list`` on the layouts of r39
   * - R21
     - Spare flip-flops in the west strip would hang on the trunk about
       170 ps early, or pull the control region's root 700 um away, and
       fail the balance item of the clock insertion check.
     - high
     - The strip's islands are combinational. Each spare flip-flop hangs
       on its region's clock: the control region's free registers, the
       channel's trunk buffer, or the ``apb_pclk`` tree.
     - ``make clock-insertion`` on the layouts of r39
   * - R22
     - Two inverters and a 16 um detour on a path with the tile's +28 ps
       would fail setup at 937.5 ps.
     - high
     - The trial net is chosen with at least 80 ps of setup slack at
       every endpoint it reaches, and the stage times the patched
       netlist before routing and stops on any negative slack.
     - the trials' sign-off runs in r40
   * - R23
     - A dozen islands take about 16 um2 a tile, so the tile reaches
       about 1,892 um2 against its goal of 1,890, and the levels about
       58.9% placed against the window's 59%.
     - medium
     - The tile's goal is restated as 1,890 um2 plus the spares' planned
       16.1 um2 before the re-spin, with the reason in both tile
       configurations. The strip's islands are small, and the headroom
       to the window is written down (floorplan chapter, Spare cells).
     - ``make check-floorplan`` (58.9% placed over both levels, r39) and
       the tile's cell-area goal in r39 (1,895.6 um2 against 1,906.1)
   * - R24
     - A frozen layer list taken from one trial fails after the next base
       rebuild, when another net needs another layer.
     - medium
     - The stage routes within a fixed layer range for each level and
       fails on any change outside it, and each configuration freezes
       every other layer by that rule.
     - ``make eco-trial`` on the base of r40 and again on the release
       base (r41), both trials byte for byte
   * - R25
     - The bench already has twelve runs, the sign-off command's most, so
       a run added for the new bits fails the design check in both
       configurations of the metal revision.
     - high
     - The new checks go into the runs ``apb``, ``core_reset`` and
       ``apb_reset``, and no run is added.
     - ``--only design,bench`` on both configurations of the metal
       revision (r42)
   * - R26
     - The locked bench fails every ``STATUS`` read with a bit above 1 set,
       in every run, so it rejects ``REV`` on the metal revision.
     - high
     - The testbench patch replaces that check with an exact one (bits
       31:8 and 3 clear, 7:4 equal to 1, bit 2 within its window). It is
       the only existing check that changes, and the patched bench fails
       on release 1.3's RTL.
     - bench and gatesim of both configurations of the metal revision,
       and the patched bench on release 1.3's RTL (r42)
   * - R27
     - The copy's register drives its inverse, and the synchroniser's two
       inverting stages return that inverse, so ``ENABLED`` would read 1
       through a core reset.
     - high
     - One spare inverter in front of the first stage restores the sense,
       and the change file states the polarity of every tapped net.
     - sign-off's equiv and rtl checks and the bench run ``core_reset``
       on the metal revision's netlist (r42)
   * - R28
     - The project's own checks read the base's netlist, database and
       DEF, so they would judge release 1.3's block, and the scan report
       and the spare list reject used spares.
     - high
     - In ``make signoff`` the checks read the metal revision's files
       from its sign-off runs and its build folder, each grade from its
       own run, and accept as used exactly the spares that the change
       file connects.
     - the check logs of ``make signoff`` and a planted connection that
       the change file does not list (r42)
   * - R29
     - A crossing entry for ``copy_enable`` in the shared table matches
       nothing in the base configurations and fails their crossings
       check.
     - medium
     - The entry stands in a file that only the two configurations of
       the metal revision include.
     - ``--only crossings`` on a base configuration and on both
       configurations of the metal revision (r42)
   * - R30
     - A flat hold-buffer target of release 1.2's 2,713 needs the tile at
       159 or fewer, yet the block level's rise from 217 to 486 was traced
       to the tile's operand pins alone, and the tile keeps its spares
       (16 x 191 = 3,056 before any block-level buffer).
     - medium
     - The targets are set per level: the block level at most 217, the
       tile at most 191 and flat at most 16 x 191 + 217 = 3,273, with the
       tile's own rise from 156 to 191 explained.
     - the hold-buffer counts of both levels in the scan report and the
       run record of release 2.0 (r45)
   * - R31
     - The trials' change files tap release 1.3's synthesized net names
       (``_02940_`` in ``mac_trial``, ``_03538_``, ``_13333_`` and
       ``_13041_`` in ``slice_trial``), which a new synthesis numbers
       anew, so a trial would connect its spares to another signal.
     - high
     - Each trial's net and loads are chosen again from release 2.0's
       netlists by what they carry, and the trials run with
       ``--record``.
     - the trials' ``frozen``, ``equiv`` and ``bench`` at 937.5 ps (r45)
   * - R32
     - The block configurations counted each tile at a typed 4.54 or
       3.86 mW, so a rebuilt tile that draws more would be undercounted
       in the block's power and IR drop and still pass (R18's case).
     - high
     - ``make`` writes each grade's tile power from that tile run's
       report, which must say SIGNOFF PASS, and the block
       configurations include it.
     - the block runs' power items and the record (r45)
   * - R33
     - ``make check`` applied the metal revision's patches with
       ``--forward``, which fails on sources that already hold them, so
       any commit that folds only the patches into ``rtl/`` and ``tb/``
       fails CI.
     - high
     - The first commit of the fold carries all of it: the patched
       sources, the crossing in the shared table, and the revision's
       files, targets and checks removed.
     - CI (``make check``) on that commit
   * - R34
     - The hand-off set held the routed DEF only for a metal revision, but
       the spare lists give places in the DEF's coordinates and every
       metal revision starts from the base's DEF, so a base's set lacked
       the file that both need.
     - medium
     - Every hand-off set holds ``merino_mac.def``, the base's included.
     - the hand-off list of the release run
