r45: release 2.0, base revision B
==================================

Release 2.0 is an all-layer revision of both levels on release 1.3's
outline, pins, pin order and power pins, with the function of release
1.4. The metal revision ``status_enabled`` is folded into the sources,
the spares are whole again, the hold buffers that release 1.3's re-spin
added are recovered at their cause, and the block counts each tile at the
power of its own grade's tile run. The four configurations ran whole with
``--record``, each grade's tile before its block, and all ended on
SIGNOFF PASS. The project's own checks passed on the files of those runs.

.. code-block:: text

   SIGNOFF PASS merino_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merino_slice_g1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merino_mac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merino_mac_g1067: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the figures
(``--record``); the release run compares them.

The fold
--------

Commit ``768550a`` carries all of it, since ``make check`` applied the
revision's patches with ``--forward`` and would fail on sources that
already hold them (R33). ``rtl/`` is release 1.3's with
``eco/status_enabled/rtl.patch`` applied, the RTL that release 1.4's
``equiv`` and ``rtl`` checks proved against the metal revision's netlist,
and ``tb/`` is the locked testbench, which is release 1.3's with the
revision's bench patch. The ``copy_enable`` synchronizer joins the shared
``[[crossing]]`` table, and its two flip-flops are ordinary RTL registers
that scan stitching puts on chain 65 in order, so all 35,438 functional
flip-flops are scanned. The revision's patches, configurations, make
targets and CI step left main, and ``make signoff`` signs off the base
block at both grades again. ``make check`` passed 10 of 10 checks on that
commit in 1,058 s, and a dry run of ``.ci/run`` on a clean clone of it
with an empty ``HOME`` passed 10 of 10 in 1,050 s.

Release 1.4's commit fails today's lock, as every earlier release does.
``signoff run signoff/merino_mac_eco_status_enabled_g1067.toml --only
lock`` on a clone of ``2e96cd5`` with today's lock beside it gave:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 2 of 7 locked files are missing or changed: tb/merino_mac_tb.sv, tb/merino_tb_pkg.sv
   SIGNOFF FAIL merino_mac_eco_status_enabled_g1067 (not signed off): 0 passed; failed: lock; ...

Hold buffers at their cause
---------------------------

r42 traced release 1.3's rise of the block level's hold buffers to the
tile's fast view. The first registers behind the operand pins are the
operand registers (``s0_data``, ``s0_scale``, ``s0_weight``, ``s0_tag``,
``s0_first``, ``s0_format``), which capture behind the operand clock gate.
The tree builder hung that gate on a leaf of the tile's tree, with a root
and four leaf buffers of its own below it, so the operand registers were
the tile's latest flip-flops, about 14 ps after the tile's mean arrival at
FF. The tile's port budget lets an operand arrive 5 ps after the mean, so
the tile's own repair delayed every operand input by one or two buffers, and what was left of the requirement at the pin decided the
block level's buffers, in up to sixteen tiles a pin.

The tile's hold buffers were classified by the path they sit on, from the
routed netlists of each release (release 1.2's tile was rebuilt from
``ead1048`` for this):

.. list-table::
   :header-rows: 1

   * - tile hold buffers on
     - release 1.2 (r38)
     - release 1.3 (r39)
     - release 2.0 (r45)
   * - ``op_data`` inputs
     - 108
     - 133
     - 0
   * - ``op_scale``, ``op_tag``, ``op_first`` inputs
     - 17
     - 22
     - 0
   * - ``scan_in`` inputs
     - 8
     - 8
     - 0
   * - ``down_in`` inputs
     - 0
     - 0
     - 6
   * - scan links
     - 23
     - 22
     - 29
   * - between flip-flops
     - 0
     - 6
     - 68
   * - total
     - 156
     - 191
     - 103

The tile's own rise from 156 to 191 with its spares came from the operand
inputs (+30) and six paths between flip-flops. The spares' twelve sinks
grew the tree by 8 ps at SS, and the re-spin placed the operand registers
anew; together they added 25 buffers on the operand data inputs and 5 on
the scale inputs.
The cause is the operand registers' late clock, not the spares, so it was
recovered without taking out a spare.

The fix is in the tile's clocking of its first registers. Right after the
tree is built, ``flow/merino_slice/cts.tcl`` moves the operand gate's clock
input onto the ``clk`` port net, ahead of the root buffer, and each scan
chain starts with its band's operand registers. The operand registers then
capture about 50 ps before the tile's mean at SS and 28 ps at FF. The
earlier launch costs hold buffers on 68 short paths from the operand
registers into the first product stage, inside the tile, and no delay moves
from one level into the other: both levels need fewer buffers. The tile
view now gives its earliest register 50 ps ahead of the rest, so the block
level, which balanced its own registers to the middle of the view's
earliest and latest tree paths, would have been pulled 20 ps early (a
first build had 694 failing hold ends at the block's tree stage). The
tile's views session now writes its mean clock arrival
(``merino_slice_arrival.txt``), and the block balances to that mean.

The requirement that each tile pin puts on the block is the hold
constraint of the tile's fast view, read at a clock slew of 18 ps and a
data slew of 6 ps, which the block's clock pins and port buffers give:

.. list-table::
   :header-rows: 1

   * - tile pins
     - release 1.3 (r39), min / mean / max
     - release 2.0 (r45), min / mean / max
   * - ``op_data``, 80 pins
     - 44.5 / 53.1 / 61.4 ps
     - 32.6 / 41.1 / 46.4 ps
   * - ``op_scale``, 8 pins
     - 48.0 / 49.5 / 50.0 ps
     - 39.2 / 41.0 / 42.4 ps
   * - ``op_tag``, ``op_first``, ``op_wsel``, ``op_valid``, 7 pins
     - 19.2 / 39.1 / 52.1 ps
     - -12.9 / 23.7 / 53.3 ps
   * - ``scan_in``, 4 pins
     - 58.7 / 59.2 / 59.8 ps
     - 44.0 / 47.2 / 51.1 ps
   * - ``casc_in``, 36 pins
     - 59.6 / 68.8 / 72.7 ps
     - 61.6 / 69.4 / 73.7 ps
   * - ``down_in``, 33 pins
     - 52.4 / 70.7 / 84.8 ps
     - 51.9 / 71.3 / 81.4 ps

The highest of ``op_valid``'s requirement (53.3 ps) comes from
``s0_valid``, which is not behind the gate and sits on a deeper leaf in
this layout.

At the block level the buffers were traced to the source of their path in
the routed netlists, as in r42:

.. list-table::
   :header-rows: 1

   * - source of the buffered path
     - release 1.2 (r38)
     - release 1.3 (r39)
     - release 2.0 (r45)
   * - ``op_data`` into the tiles
     - 0
     - 283
     - 0
   * - ``pl_data``
     - 75
     - 61
     - 48
   * - ``scan_in``
     - 6
     - 49 (42 into the tiles)
     - 6 (none into the tiles)
   * - ``casc_in_data``
     - 37
     - 32
     - 37
   * - others
     - 99
     - 61
     - 124
   * - total
     - 217
     - 486
     - 215

Of the 124 others, 78 start at a tile's pin (38 at ``scan_out``, 28 at
``casc_out``, 12 at ``down_out``) and end at an output port. These paths
had 38 to 50 ps of hold slack before the route stage's repair (``scan_out[7]``
from tile 1: +38.2 ps on the global routes in a probe of the stage), and
the buffers are the router's own: its hold repair keeps slack in hand at
ends that already meet the margin of 10 ps. Taking them out is left to the
next layout. Flat, the column holds 16 x 103 + 215 = 1,863 hold buffers
against the target of 3,273 (release 1.3: 3,542).

The worst hold path of each level at FF, with 8 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - level
     - worst hold path
     - slack
   * - tile (both runs)
     - scan link ``g_vector[5].g_pair[3].pair_data[7]`` to
       ``g_vector[6].g_pair[3].pair_data[7]`` in bank 0
     - +11.9 ps (r41: +12.0)
   * - block level (both runs)
     - scan link ``u_add.c2_shift[4]`` to ``u_add.c2_sum[24]`` in the
       accumulator
     - +11.9 ps (r41: +6.3)
   * - flat, 937.5 and 1111 ps
     - ``scan_in[58]`` to ``g_slice[14].u_slice/s0_weight[56]``, a chain's
       head
     - +11.2 ps (r43: +5.2)

Record runs against release 1.4
-------------------------------

Each figure of r43 beside release 2.0's. A figure more than 2% worse has
its cause below the table.

.. list-table::
   :header-rows: 1

   * - figure
     - r43, release 1.4
     - r45, release 2.0
   * - setup at SS, 937.5 ps: tile, block, flat
     - +22.9, +46.7, +33.8 ps
     - +25.2, +17.5, +23.3 ps
   * - setup at SS, 1111 ps: tile, block, flat
     - +163.3, +220.2, +207.3 ps
     - +154.3, +191.0, +196.8 ps
   * - hold at FF: tile, block, flat
     - +12.0, +6.3, +5.2 ps
     - +11.9, +11.9, +11.2 ps
   * - power at TT, 937.5 ps: tile, block
     - 4.539, 75.30 mW
     - 4.456, 73.83 mW
   * - power at TT, 1111 ps: tile, block
     - 3.857, 64.00 mW
     - 3.786, 62.71 mW
   * - IR drop, 937.5 ps: tile, block
     - 0.17%, 1.03%
     - 0.17%, 1.01%
   * - IR drop, 1111 ps: tile, block
     - 0.14%, 0.88%
     - 0.14%, 0.86%
   * - clock insertion and skew at SS, flat
     - 357.6 ps, 30.2 ps
     - 368.4 ps, 79.7 ps
   * - tile tree, trunk at SS
     - 178.0 ps, 193.0 ps
     - 186.4 ps, 200.3 ps
   * - clock insertion and skew at FF, flat
     - 228.2 ps, 18.9 ps
     - 236.7 ps, 51.6 ps
   * - SLVT share over both levels
     - 13.4% of 195,782 cells
     - 9.8% of 194,230 cells
   * - placed and final utilization
     - 58.9%, 60.6%
     - 58.9%, 60.9%
   * - tile cell area
     - 1,895.6 um2
     - 1,886.2 um2
   * - hold buffers: tile, block level, flat
     - 191, 486, 3,542
     - 103, 215, 1,863
   * - model check at SS, TT, FF
     - 1.8, 1.4, 1.1 ps
     - 2.3, 1.6, 1.3 ps
   * - stack, 937.5 ps: setup, hold
     - +170.7, +90.8 ps
     - +172.3, +103.3 ps
   * - stack, 1111 ps: setup, hold
     - +344.2, +90.8 ps
     - +345.8, +103.3 ps
   * - scan: chains, functional flip-flops on chains
     - 66, 35,436 of 35,438
     - 66, 35,438 of 35,438
   * - throughput, cascade latency
     - 160 per cycle, hop 3, block 48 cycles
     - the same (bench runs ``workload`` and the cascade runs)

Causes of the figures that got worse by more than 2%:

- Block setup at both periods (-29.2 ps): the worst path is the cascade
  input into tile 0 (``casc_in_data[23]``) in both releases. Its input
  delay counts from the block's mean clock arrival, and the block's
  registers now arrive with the tiles' mean, 14.1 ps later at SS than in
  r39 (the reference register's late arrival 343.2 to 357.3 ps). The path
  carries a hold buffer ahead of the port buffer, which then drives the
  wire to the tile's pin, 29 ps more than r39's order; the tile's setup
  requirement at that pin fell by 13.7 ps. Flat timing, which needs no
  budget, reads +23.3 ps.
- Flat setup at 937.5 ps (-10.5 ps): the same block-level path class.
- Tile setup at 1111 ps (-9.0 ps): the worst path is the output
  ``up_out_rst`` in both releases, whose budget counts from the tile's
  mean arrival. The operand registers now arrive 50 ps early, which lowers
  the mean, and the root net also carries the operand gate's wire, which
  makes every other register 5 ps later.
- Clock insertion (+3.0%) and skew (79.7 ps): the early operand registers
  are the skew, on purpose and inside the 100 ps limit. The tile tree's
  latest register is 8.4 ps later, since the root net carries the gate's
  wire, and the trunk is 7.3 ps slower into the tiles' clock pins.
- Model check (0.5 ps at SS): the worst arc is still ``casc_out_tag[0]``
  clock to output, now 2.3 ps against 17.1 allowed.

Power and R32
-------------

Each block run took its tile power from the tile run of its grade, through
the include that make writes from that run's report:

.. code-block:: text

   # written by scripts/tile_power.py from build/signoff/merino_slice_g1067/report.json
   # run merino_slice_g1067, SIGNOFF PASS, report sha256 9af229b0d8cf...
   macro_mw.merino_slice = 4.4559
   # written by scripts/tile_power.py from build/signoff/merino_slice/report.json
   # run merino_slice, SIGNOFF PASS, report sha256 922b4e11869c...
   macro_mw.merino_slice = 3.7860

The block runs count 71.29 and 60.58 mW of tiles (16 x 4.4559 and
16 x 3.7860) in their 73.83 and 62.71 mW. The generator refused a report
that says FAIL and one without a power figure.

The abstract
------------

``make handoff-lef`` holds the hand-off LEF's size, signal pins and
supply pins to digests of release 1.3's abstract
(``flow/merino_mac_release_1_3.lef.sections``), while the obstructions
may change:

.. code-block:: text

   pass  VDD: power, 2956 shapes
   pass  VSS: ground, 2960 shapes
   pass  pins: 1881 signal pins, 1881 shapes
   pass  size: SIZE 68.688 BY 743.04
   hand-off abstract: size, pins and supplies as in flow/merino_mac_release_1_3.lef.sections, 4 sections, passed

It failed on release 1.3's LEF with one pin moved, on a truncated LEF, on
a bad digest line and on a missing file.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat-timing, flat-timing-900
     - 937.5 ps: setup +23.3 ps at SS, hold +11.2 ps at FF; 1111 ps:
       setup +196.8 ps; operand inputs 6.7 ps and scan inputs 9.2 ps after
       the tiles' mean at the earliest, budget 5.0 ps
   * - clock-insertion
     - 368.4 ps, skew 79.7 ps at SS; tile tree 186.4 ps, trunk 200.3 ps,
       block level 366.5 ps; the operand gate on the tile's port is a note
   * - scan-shift, scan-report
     - 66 chains, 13,864 bits; 35,438 of 35,438 functional flip-flops on
       chains, 10 synchronizers with their stages in order; hold buffers
       103 and 215
   * - spare-list
     - 144 and 303 spares, none used, every tile cell within 14.07 um of
       an island
   * - slvt-share, fourstate, check-floorplan
     - 9.8% of 194,230 cells; passed; placed 58.9%, final 60.9%
   * - handoff, handoff-lef, check-handoff-paths
     - the set with the DEF and ``merino_mac.revision`` (``B0``); the
       abstract's sections as release 1.3's; no path of the build machine
   * - check-models
     - 2.3, 1.6 and 1.3 ps at SS, TT and FF
   * - stack-timing, stack-timing-900, stack-seam
     - 36 of 36 pins abut; +172.3 / +103.3 ps and +345.8 / +103.3 ps;
       36 of 36 pins abut, no new marker at the seam
   * - clock-insertion-ff
     - 236.7 ps and 51.6 ps at FF

The clock insertion check failed first, since it took any cell on a
clock port but a buffer as a missing tree. It now names the tile's
operand gate as the one cell that may hang there, and still fails on a
copy of the tile's netlist with ``s0_valid``'s clock pin moved onto
``clk`` (commit ``746ed65``).

The ECO stage on base revision B
--------------------------------

``make eco-base-digest`` wrote ``flow/eco/base.sha256`` for base B's
routed DEFs (``1da778ee...`` for the block and ``3c085ac7...`` for the
tile, commit ``276ea6d``). With release 1.3's block DEF in place of the
base's, ``make eco-base-check LEVEL=merino_mac`` refused it:

.. code-block:: text

   build/merino_mac/final.def is not the routed layout of release 2.0's base that
   flow/eco/base.sha256 records (sha256 390ac02387d7..., recorded 1da778ee895c...);
   an ECO starts only from the recorded base

The trials' nets and loads were chosen again from base B's netlists by
what they carry (R31), each with at least 80 ps of setup slack at every
endpoint at 937.5 ps (R22):

.. list-table::
   :header-rows: 1

   * - trial
     - net on base B, what it carries
     - spares, distance
     - base setup slack at the loads
   * - ``slice_trial``
     - ``_03538_``, C2 of the cascade adder towards ``c2_sum[1]`` and
       ``[2]``; the tile's synthesis is release 1.3's, so the name holds
     - ``spare_r1c3_inv0`` and ``inv1``, about 15 um
     - 263.0 and 209.3 ps
   * - ``mac_trial``
     - ``_02985_``, the next value of the accumulator entries' bit 13,
       wired within M1 to M3
     - ``spare_ctl0_inv0`` and ``inv1``, about 9 um
     - 567.6 to 571.2 ps
   * - ``extension_trial``
     - ``_02980_``, the next value of bit 8, which reaches entries 0, 2
       and 3 over M4; entry 1's load moves, and the stage extends the net
       from its kept M4 wiring
     - ``spare_ctl0_inv0`` and ``inv1``, about 4 um
     - 564.2 to 567.7 ps

Release 1.3's extension net is no longer a trial net: the D net of
``u_preload.wr_hop[2]`` reaches ``u_preload.slice[2]`` with 49.2 ps on base
B, and the eight D nets tried beside ``spare_strip31`` each reach their
register over an M4 jumper of its own, part of which the router took off
in every one, which the stage refuses. Of the nets tried at other islands,
``_01753_`` at ``ctl2`` failed the stage's final rule check (an overlap on
its own M3), ``_01679_`` at ``ctl1`` a minimum-area rule on the island's
tie net, and three of the four entries of ``_02980_`` at ``ctl0`` the
same checks; entry 1 passed.

Each trial then ran through the stage and whole through sign-off at 937.5
ps with ``[frozen]`` and ``--record`` (``make eco-signoff``), beside the
release run of r46, after its commit. Sign-off's setup and hold are the
level's worst, which the trials leave as the base's.

.. list-table::
   :header-rows: 1

   * - trial
     - stage
     - sign-off
   * - ``slice_trial``
     - cells added, removed, moved, resized 0; 4 nets changed; M1 10,
       V1 10, M2 79, V2 39, M3 59 shapes; worst setup through the changed
       nets 195.1 ps by the stage's estimate
     - SIGNOFF PASS, 28 checks, ``frozen`` 20 of 20 with no change,
       nets_rerouted 4; setup +25.2 ps, hold +11.9 ps; 199.7 ps at
       ``c2_sum[1]`` and 202.7 ps at ``c2_sum[2]`` after the change; 34.4
       min at four jobs
   * - ``mac_trial``
     - cells 0; 4 nets; M1 8, V1 8, M2 40, V2 17, M3 28; 529.4 ps
     - SIGNOFF PASS, 30 checks, ``frozen`` 20 of 20, nets_rerouted 4;
       +17.5 / +11.9 ps; 531.1 to 534.8 ps at the four entries; 53.7 min
   * - ``extension_trial``
     - cells 0; 4 nets; M1 6, V1 6, M2 15, V2 4, M3 6; 535.9 ps;
       ``_02980_`` keeps its M4 wiring, and the new pin joins it on M3
       3.819 um away (V1 1, M2 1.800 um, V2 1, M3 2.124 um of new wire)
     - SIGNOFF PASS, 30 checks, ``frozen`` 20 of 20, nets_rerouted 4;
       +17.5 / +11.9 ps; 538.3 ps at entry 1; 52.1 min

``make eco-trial`` rebuilt the three trial DEFs byte for byte
(``d1532553...``, ``e4135906...``, ``d45683a8...``), and the netlists and
the tile trial's GDS and views with them. The block trials' GDS files
differ from the signed-off ones only in their date records. ``make
mask-list`` was not run on the trials; that only M1 to M3 changed rests
on the stage's layer check and on sign-off's ``frozen``. Both block
trials use ``ctl0``'s two inverters, each in a build of its own. The
trials' rows in ``runs/signoff.csv`` are these runs'.

Not done
--------

- The route stage's hold repair was left as it is, with 78 buffers on
  tile-to-output paths that had 38 to 50 ps of slack.
- The block's setup margin at 937.5 ps was not recovered.
- Sign-off's DRC checks a drawn sample of 105 of the block's 525 windows.
- An extension from a net whose M4 jumper serves one register alone is
  refused by the stage on base B, since the router takes part of that
  jumper off; the extension trial had to use a net that reaches three
  other registers over M4.
- The rtl check left 119 of the tile's 6,625 compare points to random
  simulation in both tile runs.
