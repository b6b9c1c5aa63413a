r42: metal revision 1, status_enabled
=====================================

The block's first functional metal-only change, ``status_enabled``, was
made on release 1.3's routed block and signed off at both speed grades
with ``--record`` (commits ``6acf37f`` for the stage, ``6325b74`` for the
revision and ``5fbcee8`` for the checks). It adds ``STATUS.ENABLED`` and
``STATUS.REV`` (Interface chapter, Revision and ENABLED) from seven
spares of ``ctl0``. The tile is unchanged, and its runs of r41 stand.

The change
----------

The RTL patch adds a sixth synchronizer to the register file
(``g_sync[5]``, fed by the core's ``copy_enable``) and the read terms of
``STATUS``. Its synthesis (``make eco-synth``) has 2,011 cells and 494
registers, against the base's 1,968 and 492. The change file was written
from that netlist's new logic on the base's nets:

.. list-table::
   :header-rows: 1

   * - base net
     - what it carries
     - sense
   * - ``_00478_``
     - output of ``u_ctrl.u_receive.copy_enable``
     - complement of the copy, 1 in a core reset
   * - ``_02064_``
     - AO21 of ``pready``, ``penable`` and the inverted ``psel``
     - complement of the read response's enable
   * - ``_02074_``
     - OR3 of the upper address bits, ``paddr[3]`` and the ``CTRL``
       decode
     - low for the ``STATUS`` address
   * - ``_02084_``, ``_02086_``
     - the former next states of ``prdata[2]`` and ``prdata[4]``
     - true

``spare_ctl0_inv0`` restores the copy's sense ahead of the synchronizer
(``dff0``, ``dff1``), whose two inverting stages then return it. The NOR2
gives the ``STATUS`` read, the AO22 puts ``ENABLED`` into ``prdata[2]``
on it, and the AOI21 with ``inv1`` puts 1 into ``prdata[4]``.

The testbench patch
-------------------

.. code-block:: text

   tb/merino_tb_pkg.sv |    7 ++
   tb/merino_mac_tb.sv |  148 ++++++++++++++++++++++++++++++++++++++++++-
   2 files changed, 151 insertions(+), 4 deletions(-)

The one existing check that changes is in ``check_status``: the check that
``STATUS[31:2]`` reads 0 became bits 31:8 and 3 reading 0, ``REV``
reading 1 and ``ENABLED`` within its window. The other three removed
lines are fixed waits in ``apb`` and ``core_reset`` that became watches of
back-to-back ``STATUS`` reads, each at least as long. Every ``STATUS``
read is recorded and judged at the end of its run against the copy's
changes, which the cascade checks pin to their edge: a read must show a
change when it starts more than two ``apb_pclk`` periods after it, and
must not show it earlier. No run was added, and the twelve runs take 5.53
s of simulation against 4.97 s on the base.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``--only design,bench,coverage,mutants`` on
       ``merino_mac_eco_status_enabled_g1067``
     - passed: 317 of 317 lines and 123 of 123 branches, mutants 30 of 30
       and 20 of 20 caught (one on the new ``STATUS`` term, caught by
       ``acc_hazard``), 770 s
   * - the patched bench on release 1.3's RTL
       (``build/eco_src/status_enabled/release_rtl.toml``, ``--only bench``)
     - failed in all twelve runs, first at ``STATUS.REV is 0, expected 1``
   * - the locked bench on the base (``merino_mac``, ``--only bench``)
     - passed, 16 of 16 items

The stage
---------

The stage (``make eco ECO=status_enabled LEVEL=merino_mac``) first
stopped in routing on three minimum-area markers of ``spare_ctl0_zero``:
the trim had left stubs of the tie net, which loses 16 pins, and had cut
two M4 jumpers. It now keeps wiring above M3 and cuts dead ends in range
back to a junction. A net that gains pins is no longer rerouted whole: it
keeps its wiring, and the new pins are routed to it within M2 and M3 in a
pass before the new nets, since in one pass the router moved 324 nm of
``spare_ctl0_one``'s held wire.

.. code-block:: text

   cells added 0, removed 0, resized 0, moved 0
   nets routed whole 7, extended 6, trimmed 3
   layers allowed M1 V1 M2 V2 M3
   layers changed M1:29 V1:29 M2:122 V2:53 M3:81
   extended _00478_: new pins spare_ctl0_inv0/A; joined on M3 (2.853, 729.000), 9.166 um from the new pins
   extended _02064_: new pins spare_ctl0_nor20/A; joined on M3 (2.061, 733.104), 6.790 um from the new pins
   extended _02074_: new pins spare_ctl0_nor20/B; joined on M2 (1.791, 732.591), 7.815 um from the new pins
   extended spare_ctl0_one: new pins spare_ctl0_aoi210/A2, spare_ctl0_mux0/B2; joined on M2 (7.434, 735.669)
   stage time 26 s (49 s with the GDS)

``_02084_`` and ``_02086_`` lose their only loads and are routed from
their drivers to the AO22 and AOI21. Timing before routing, with
sign-off's parasitics of the base and the estimate for the changed nets:

.. code-block:: text

   at 937.5 ps       setup      hold  setup by   hold by
   func   SS         44.29     25.43    678.40     86.03
   func   FF        201.42      8.36    797.90     33.02
   at 1111 ps
   func   SS        217.79     25.43    851.90     86.03
   func   FF        374.92      8.36    971.40     33.02
   hold at FF from spare_ctl0_dff0/QN to spare_ctl0_dff1/D: 21.23 ps, at least 11

The first two columns are the base's own worst paths; the last two cover
the paths through the changed nets. The synchronizer's hold at FF, against
the block's hold margin of 11 ps, needs no spare buffer. Sign-off's
extraction gives 20.9 ps there, and 774.5 ps of slack at SS on the
crossing into ``dff0`` against its bound of 937.5 ps (a session of
OpenSTA on the run's database and parasitics).

Checks of the stage seen to fail: a copy of the base DEF with one
coordinate changed stopped the stage before anything else ran (sha256
mismatch against ``flow/eco/base.sha256``); the change timed at 850 ps
stopped on -43.2 ps; a hold margin raised to 30 ps stopped it at the
synchronizer and asked for a spare buffer; an M4 path in an extension
and an unjoined new pin failed the splice.

``spare_ctl0_zero`` reached the D pins of ``dff0`` and ``dff1`` over M4
jumpers. With V3 and M4 frozen they stay on the net as dead ends, each
joined at one end; the finish step lists their 12 markers and counts
every other rule violation (0). ``eco/extension_trial`` moves a load of
``_02000_``, which is wired on M4 and M5, behind two strip spares: the
inverter's input joins the kept branch on M3, 0.855 um away, and the
register's setup falls from 198.4 to 175.5 ps at 937.5 ps by the stage's
estimate. It was not signed off. The two trials of r40 pass the changed
stage, but their nets are routed by other paths now, so their DEFs are
not those that r40 signed off.

Sign-off
--------

Both configurations ran whole with ``--record``, the faster grade first
(``make rev-signoff-g1067`` and ``make rev-signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``merino_mac_eco_status_enabled_g1067`` (937.5 ps)
     - ``merino_mac_eco_status_enabled`` (1111 ps)
   * - verdict
     - SIGNOFF PASS, 30 checks, 26.3 min
     - SIGNOFF PASS, 30 checks, 26.4 min
   * - setup at SS, hold at FF
     - +46.7 ps, +6.3 ps
     - +220.2 ps, +6.3 ps
   * - power at TT over the workload
     - 75.30 mW
     - 64.00 mW
   * - static IR drop
     - 1.03%
     - 0.88%
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 14
     - 0, 0, 0, 0; 14
   * - bench, gatesim (the resynthesis and the final netlist), coverage,
       mutants
     - 16 of 16, 24 of 24, 317 of 317 lines and 123 of 123 branches, 30
       of 30 and 20 of 20
     - the same
   * - DRC windows drawn
     - 105 of 525
     - 105 of 525

``frozen`` passed 19 of 19 items with no change on any (base layers,
pins, pin order, outline, ports, clock tree, V3 to V9), ``nets_rerouted``
14, and ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` all 0. ``equiv`` proved the routed netlist equal to the
patched RTL's synthesis, and ``rtl`` to the patched RTL, with no point left
to random simulation. ``crossings`` found the new synchronizer as the
entry of the revision's own table. Setup, hold, power and IR drop are the
base's: the worst paths lie elsewhere in the block, and the seven spares
were already counted.

The crossing entry for ``copy_enable`` fails a base configuration
(``--only crossings`` on ``merino_mac_g1067`` with the revision's table
included: 7 of 8 items, ``matches no crossing that an earlier entry has
not taken``, 50 s) and passes without it (7 of 7, 38 s).

Own checks on the revision
--------------------------

``make rev-checks`` ran the checks of ``make signoff`` on the revision's
files, and each log names what it read.

.. list-table::
   :header-rows: 1

   * - check
     - reads
     - result
   * - ``flat-timing``, ``flat-timing-900``
     - the revision's sign-off netlist and parasitics of each grade's run,
       with the tile's run of that grade
     - +33.8 ps setup at SS and +5.2 ps hold at FF at 937.5 ps; +207.3 ps
       at 1111 ps; input budgets passed
   * - ``clock-insertion``, ``clock-insertion-ff``
     - the same, 937.5 ps run
     - 357.6 ps and 30.2 ps at SS, 228.2 ps and 18.9 ps at FF
   * - ``scan-shift``
     - the same
     - 66 chains, 13,866 bits
   * - ``scan-report``
     - ``build/eco/status_enabled/final.odb``, the change file
     - ``dff0`` and ``dff1`` functional and off the chains; coverage
       35,436 of 35,438 flip-flops (99.994%), 492 of 494 at the block
       level
   * - ``spare-list``
     - the base's placement, the revision's DEF, the change file
     - 7 spares in use by ``status_enabled``, every other spare fixed and
       tied
   * - ``slvt-share``
     - the 937.5 ps run's netlists
     - 13.4% of 195,782 cells
   * - ``fourstate``
     - the patched RTL
     - passed
   * - ``rev-floorplan``
     - the base's databases, whose cells the revision keeps
     - passed
   * - ``handoff``, ``handoff-lef``
     - the revision's database
     - abstract byte for byte release 1.3's (sha256 ``6949cbae...``)
   * - ``mask-list``
     - both GDS files
     - M1, M2, M3, V1 and V2 differ (2.2 s)
   * - ``check-models``
     - the revision's models and its netlist and wires
     - 1.8, 1.4 and 1.1 ps at SS, TT and FF
   * - ``stack-timing``, ``stack-timing-900``
     - the revision's abstract and models
     - +170.7 ps setup at SS and +90.8 ps hold at FF; +344.2 ps at 1111 ps
   * - ``stack-seam``
     - the revision's GDS and DEF
     - 36 of 36 pins abut, supplies like to like, no new marker (406 s)

A spare input planted on a signal net in a scratch copy of the revision's
DEF (``spare_ctl0_nand20/A`` on ``_02940_``), which the change file does
not list, failed the spare list (``input spare_ctl0_nand20/A is on
_02940_, not on spare_ctl0_one or spare_ctl0_zero``), as did a used spare
moved by 0.216 um and a change file that names a spare still tied. The
scan report failed on used flip-flops that the change file does not
list, and on a used flip-flop put on a chain. The mask list failed on an
M4 shape added to a copy of the GDS and on a truncated GDS. The abstract
check failed on the revision's abstract until the ECO's database got the
base's pin order back (the DEF lists the supply pins first).

The block's hold buffers
------------------------

Release 1.3's re-spin raised the block level's hold buffers from 217 to
486 and lowered its hold slack from +10.6 to +6.3 ps (r38 and r39). The
buffers were traced to their sources in both routed netlists:

.. list-table::
   :header-rows: 1

   * - source of the buffered path
     - r38
     - r39
   * - ``op_data`` into the tiles
     - 0
     - 283
   * - ``pl_data``
     - 75
     - 61
   * - ``scan_in`` (42 of them into the tiles' chains in r39)
     - 6
     - 49
   * - ``casc_in_data``
     - 37
     - 32
   * - others
     - 99
     - 61

The cause is the tile's fast view. The re-spin placed the tile again with
its spares, which moved the first registers behind the ``op_data`` pins,
and the hold requirement of each pin changed by -4.3 to +12.7 ps while
their mean fell by 1.6 ps. Fifteen of the 80 ``op_data`` pins now need
72.1 ps or more (one in r38), and each of these took a buffer in 14 to 16
tiles; 13 pins between 68.5 and 72 ps took buffers in 4 to 9 tiles. The
tile's scan inputs need 2.2 ps more on average, which buffered 42 of them.
The tree's 8 ps of growth at SS is no uniform shift, and the port budgets'
reference arrival moved by only -1.2 ps at FF. The worst hold path is now
a repaired one, ``casc_in_data[23]`` into tile 0 through a hold buffer, at
+6.3 ps, where the repair stopped near its margin; in r38 it was an
unbuffered ``op_data`` path at +10.6 ps. The recovery, for example a hold
margin at the tile's operand inputs in its views, belongs to the next
all-layer revision.

Not done
--------

- The trials of r40 were not signed off again on their new wiring, and
  ``extension_trial`` ran through the stage only.
- Sign-off's DRC checks a drawn sample of 105 of the die's 525 windows in
  each run; which of them cover ``ctl0`` was not looked up.
- ``make eco-trial``, ``make mac-signoff`` and ``make mac-signoff-g1067``
  are not part of ``make signoff``.
