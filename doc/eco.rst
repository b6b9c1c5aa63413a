Spare cells and metal-only ECOs
===============================

A logic fix after tape-out is made in metal only, from the spare islands
in the base layers of both levels (floorplan chapter, Spare cells). The
fix is a change file that reconnects spare pins and existing nets. The
ECO stage applies it to the level's routed release database, routes only
the new connections, within M1 to M3, and writes a layout of its own,
which an ECO sign-off configuration judges against the base with
sign-off's ``[frozen]`` check. No cell is added, removed, resized or
moved, so every mask below M1 is the base's, and so are V3 to M9. A
functional fix also changes the RTL and the testbench, as patches that
the build applies to copies of the base's sources (section A functional
change).

Making a fix
------------

1. Find the island. The hand-off spare lists
   (``build/handoff/merino_slice.spares.csv`` and
   ``merino_mac.spares.csv``, from ``make spare-list``) give every spare's
   instance, cell, island, clock and place. Take the island nearest the
   logic to change. In a tile every cell lies within 16 um of an island
   with every type; at the block level the control region's five islands
   and the channel's one hold flip-flops, and the strip's only gates.
2. Write the change file ``eco/NAME/changes``, one edit a line, in the
   order in which they apply; ``#`` starts a comment.

   .. list-table::
      :header-rows: 1

      * - edit
        - meaning
      * - ``net NAME``
        - makes a new net
      * - ``disconnect INSTANCE PIN``
        - takes a pin off its net
      * - ``connect INSTANCE PIN NET``
        - puts an open pin on a net

   Names are written as the DEF writes them, for example
   ``u_ctrl.u_accumulator.g_entry\[0\].value\[13\]$_SDFF_PP0_``. A spare
   input comes off its island's tie net (``spare_ISLAND_zero`` or
   ``_one``) before it is connected, and every input that an edit
   touches must end on a net. ``eco/slice_trial/changes`` is an example.
3. Run the stage: ``make eco ECO=NAME LEVEL=merino_slice`` (or
   ``merino_mac``). It first compares the level's routed DEF with the
   digest of the base's (``flow/eco/base.sha256``, written by ``make
   eco-base-digest``) and stops on a difference. It times the patched
   netlist at 937.5 and 1111 ps in both modes at SS and FF, with
   sign-off's parasitics of the base for every net it leaves alone and
   the placement estimate for the changed ones, and stops on any negative
   setup or hold slack, and on a hold under the level's margin (11 ps at
   the block, 13 ps in the tile) between two registers that an edit joins
   directly. It then routes, checks and writes ``build/eco/NAME/`` (DEF,
   database, netlist, GDS, and the tile's views). ``reports/eco_layers.rpt``
   there lists the nets and layers that changed, and
   ``reports/eco_extensions.rpt`` each extended net.
4. Copy a trial's configuration to ``signoff/LEVEL_eco_NAME.toml`` and
   point its ``[files]`` at ``build/eco/NAME``. The ``[frozen]`` table
   keeps base layers, pins, pin order, outline, ports and clock tree, and
   its ``layers`` list every layer above M3 (V3 to M9). A function-neutral
   change also keeps ``logic`` and is compared with the base's synthesis
   netlist. A functional fix drops ``logic``, and its configurations take
   the patched design (section A functional change).
5. Run ``make eco-signoff ECO=NAME LEVEL=... SIGNOFF_FLAGS=--record``
   once and commit ``runs/signoff.csv``; later runs compare with those
   figures. The fix is signed off on SIGNOFF PASS, ``frozen`` included.
   A revision that a release carries has one configuration for each
   grade, each run into its own folder.

The stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - fails on
   * - base check (``make eco-base-check``)
     - compares the level's routed DEF with the base's digest
     - any difference, or no digest for the level
   * - edits (``flow/eco/apply.tcl``)
     - applies the change file to the routed database, lifting and
       restoring the spares' dont_touch
     - an unknown name, a pin already on a net, an open input, a net with
       no driver or two
   * - timing (``flow/eco/timing.tcl``), once for each period
     - times the patched netlist at 937.5 and 1111 ps, both modes, SS and
       FF, over every endpoint and through the changed nets
     - any negative slack, and a hold under the level's margin between
       two registers that an edit joins
   * - trim (``flow/eco/wiring.py trim``)
     - cuts from a net that lost pins the branches within M1 to M3 that
       served only them, back to a junction; wiring above M3 stays
     - a wire left on a lost pin, or the rest of the net in two pieces
   * - route (``flow/eco/route.tcl``)
     - in a session read from the DEF, makes every other net special with
       its shapes as special wires; first connects the new pins of each
       existing net to its held wiring within M2 and M3, then routes the
       new nets on M2 and M3, with pin access on M1
     - any router violation in either pass
   * - splice and check (``flow/eco/wiring.py``)
     - splices the new wiring into the patched DEF, reports each
       extension, and compares the result with the base
     - a cell added, removed, resized or moved (fill included), a held
       wire moved, a new pin left unjoined, a layer outside M1 to M3
   * - finish (``flow/eco/finish.tcl``)
     - reads the result back, restores dont_touch and the base's pin
       order, runs the router's rule check over the whole layout and
       writes the database and netlist
     - any rule violation, apart from dead ends on wiring above M3 that
       the trim kept, which are listed

The range is M1 to M3 at both levels. In the tile, M4 and M5 carry the
edge pins and the clock tree. At the block level, M4 and M5 carry the
block's own ports and the tiles' pins that its wires land on, M6 and M7
the clock trunk, and M8 and M9 the grid.

A functional change
-------------------

A functional fix changes the RTL and the testbench as well as the
layout. Both changes are patches in ``eco/NAME/``, so that ``rtl/`` and
``tb/`` stay the release's and its base rebuilds as it was released. The
next all-layer revision folds the patches into ``rtl/`` and ``tb/``
(section Folding a metal revision into the next base).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - used by
   * - ``eco/NAME/rtl.patch``
     - the RTL change, a unified diff against ``rtl/``
     - ``make eco-source ECO=NAME``, which applies it with no fuzz to a
       copy in ``build/eco_src/NAME/rtl``
   * - ``eco/NAME/tb.patch``
     - the testbench change, against ``tb/``
     - the same, into ``build/eco_src/NAME/tb``
   * - ``eco/NAME/design.json``
     - the patched design: the copies' files, the rest as in
       ``design.json``
     - the ECO's sign-off configurations; generated by
       ``scripts/eco_design.py``, and ``make eco-source`` fails if the
       committed file differs from what it writes
   * - ``eco/NAME/changes``
     - the layout change
     - ``make eco ECO=NAME LEVEL=...``

``make eco-synth ECO=NAME`` synthesizes the patched copy into
``build/eco_src/NAME/synth.v`` with the base's settings. That netlist is
the ECO's ``files.synth``: sign-off's equiv compares the ECO's routed
netlist with it, and rtl compares it with the patched RTL. No tool maps
the change onto spares. The change file is written from the patched
netlist's new logic, with the base's nets that carry each of its inputs,
and its comments give every tapped net and the sense it carries (each
register keeps its sense in synthesis and the flip-flops have only an
inverted output, so a register's own output net carries its complement).

A tapped net keeps its base wiring, and the new pin is routed within M1
to M3 to the nearest wire or via of the net within that range. A net
wired on M4 and above can thus gain a pin, as ``eco/extension_trial``
shows. The sign-off configurations keep every item of ``[frozen]`` but
``logic``, and a new crossing goes into a table that only the ECO's
configurations include, since it matches nothing in the base's.

A release that carries a metal revision signs off the revision's two
configurations in place of the base block's, and runs the project's own
checks on the revision's files. The checks take the revision's build
folder as ``HANDOFF_MAC_DIR``, its change file as ``METAL_CHANGES`` and
its sign-off runs as ``MAC_RUN`` and ``MAC_RUN_900``. The scan report and
the spare list then accept as used exactly the spares that the change
file connects. ``make mask-list ECO=NAME LEVEL=...`` lists the layers in
which the ECO's GDS differs from the base's, into
``build/eco/NAME/masks.txt``, and fails on any layer outside M1 to M3 and
V1 and V2.

Metal revision 1, ``status_enabled``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 was metal revision 1 of release 1.3's base. It added
``STATUS.ENABLED`` and ``STATUS.REV`` (Interface chapter, ENABLED and
REV) from seven spares of ``ctl0``, the control island beside the
register file.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs, and the base nets that carry them
   * - ``spare_ctl0_inv0``
     - the copy of ``CTRL.ENABLE`` in its own sense
     - ``_00478_``, the copy register's output, the copy's complement
   * - ``spare_ctl0_dff0``, ``dff1``
     - synchronizer on ``apb_pclk``, side by side; their inverting
       outputs return the copy's sense after the second
     - the inverter, then the first stage; ``SE`` and ``SI`` stay on the
       island's tie-low net
   * - ``spare_ctl0_nor20``
     - a ``STATUS`` read being answered
     - ``_02064_`` (the complement of the read response's enable) and
       ``_02074_`` (low for the ``STATUS`` address)
   * - ``spare_ctl0_mux0`` (AO22)
     - next state of ``prdata[2]``: the read and ``ENABLED``, or the
       former next state
     - the NOR2, the second stage, ``_02084_``, the tie-high net
   * - ``spare_ctl0_aoi210``, ``inv1``
     - next state of ``prdata[4]``: 1 on a ``STATUS`` read, else the
       former next state
     - the NOR2, the tie-high net, ``_02086_``

The change routed 14 nets within M1 to M3: seven new ones, six existing
ones extended from their base wiring (``_00478_``, ``_02064_``,
``_02074_``, ``_02084_``, ``_02086_`` and ``spare_ctl0_one``) and the
trimmed tie net ``spare_ctl0_zero``, in 26 s. The synchronizer's hold at
FF was 21.2 ps by the stage's estimate and 20.9 ps in sign-off, against
the block's margin of 11 ps. Both configurations,
``merino_mac_eco_status_enabled`` at 1111 ps and
``merino_mac_eco_status_enabled_g1067`` at 937.5 ps, passed their whole
sign-off with ``[frozen]``, and the layers that differed from release
1.3's GDS were M1, M2, M3, V1 and V2 (r42). The change file, the patches
and both configurations stand in release 1.4's commit ``2e96cd5``.
Release 2.0 folds the revision into its base.

Folding a metal revision into the next base
-------------------------------------------

An all-layer revision takes every metal revision of the last base into
its sources, and the ECO stage then starts from the new base. For
``status_enabled`` in release 2.0 the fold was one commit, since CI
applied the revision's patches with ``--forward``, which fails on sources
that already hold them.

#. ``rtl.patch`` was applied to ``rtl/`` and ``tb.patch`` to the locked
   testbench in ``tb/``. The bench's runs, its model and its cases did
   not change.
#. The crossing entry of ``copy_enable`` moved into the block's shared
   table, which both grades' base configurations include, since the base
   now holds the synchronizer.
#. The spares are whole again. Synthesis builds ``ENABLED`` and ``REV``
   from ordinary cells and the synchronizer from two RTL flip-flops of
   the register file, which scan stitching puts on chain 65 with the
   other synchronizers on ``apb_pclk``. The scan report and the spare
   list of the base run are given no change file and mark no spare as
   used. In the fold's build from an empty folder the scan report
   counted 35,438 of 35,438 functional flip-flops on chains.
#. ``eco/status_enabled/``, its configurations, its make targets and its
   checks in CI left the project. ``make signoff`` signs off the base
   block at both grades again, and ``make mask-list`` stays as an ECO
   target.
#. The stage's base digest (``make eco-base-digest``) was written again
   on the new base, since the stage starts only from it. It is written
   again whenever the base's layout changes before the release.
#. The trials' nets were chosen again, because synthesis numbers the
   block's nets anew.

The folded base keeps the abstract's size, pins and supplies of release
1.3 (``make handoff-lef`` passed on it in the same build, while its
obstructions differ), so a fabric that reserved the block for release 1.3
or 1.4 takes it without change.

The trials
----------

Both levels are qualified with a function-neutral change in the shape of
a real fix: two spare inverters of one island put in series in front of
loads of a functional net. On base revision B (release 2.0) the nets and
loads were chosen again from the new netlists by what they carry, since a
new synthesis numbers nets anew, each with at least 80 ps of setup slack
at every endpoint at 937.5 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - base setup slack at the loads, SS, 937.5 ps
   * - ``slice_trial``
     - both loads of ``_03538_`` (C2 of the cascade adder, towards
       ``c2_sum[1]`` and ``[2]``) behind ``spare_r1c3_inv0`` and ``inv1``,
       about 15 um away
     - 263.0 and 209.3 ps
   * - ``mac_trial``
     - the four entry registers of the accumulator's bit 13, the loads of
       ``_02985_``, behind ``spare_ctl0_inv0`` and ``inv1``, about 9 um
       away
     - 567.6 to 571.2 ps
   * - ``extension_trial``
     - entry 1 of the accumulator's bit 8, one load of ``_02980_``, which
       reaches the other three entries over M4, behind ``spare_ctl0_inv0``
       and ``inv1``, about 4 um away; the net keeps its M4 wiring and the
       inverter's input joins it
     - 564.2 to 567.7 ps

The tile's synthesis is release 1.3's, so its trial keeps its net. Each
trial changed four nets and no cell, and ended on SIGNOFF PASS at 937.5 ps
with ``frozen`` passing on all of its 20 items (r45). The tile trial's
detour and inverters cost 63 ps on its worse path (263.0 to 199.7 ps at
``c2_sum[1]``). The extension trial's new pin joins the kept M4 wiring of
``_02980_`` on M3, 3.819 um away. Release 1.3's extension net, the D net of
``u_preload.wr_hop[2]``, now also reaches ``u_preload.slice[2]`` with 49.2
ps, short of the 80 ps that a trial net needs.

On release 1.3's base the first two trials were qualified in r40 on the
accumulator's bit 13 and on the same tile net, and all three were signed
off in r44: SIGNOFF PASS for each, ``frozen`` with no change on any of
its 20 items, no cell added, removed, moved or resized, and 4 nets
rerouted in each. The tile trial's detour and inverters cost 66 ps on
its worse path there (266.7 to 200.8 ps). Each configuration,
``signoff/LEVEL_eco_NAME.toml``, runs by ``make eco-signoff ECO=NAME
LEVEL=...`` once the base is built; for a block trial that target makes
the tile's run at 937.5 ps first, which the configuration names.

What an island can't do
-----------------------

- It holds one of each gate, two inverters and one flip-flop in a tile
  (two or three in the control region and the channel, none in the
  strip). A fix that needs more spans islands, with the wire between
  them.
- There is no full adder, no gate of three or more inputs and no
  flip-flop with a reset. Wider functions are built from NAND2, NOR2,
  AOI21, OAI21, AO22 and XOR2.
- The drives are x1 and x2. A spare can't drive a long wire or a large
  fan-out at 937.5 ps; the tile trial's 15 um detour cost 66 to 71 ps
  (r44, r40).
- A spare flip-flop stays on its domain's clock: ``clk`` in the tiles,
  the control region and the channel, ``apb_pclk`` only in ``ctl0``. Its
  clock pin is a sink of the built tree, so hooking it up changes no
  clock wiring.
- A net that gains a pin keeps its wiring, and the new pin joins it
  within M1 to M3, at the point that the router picks (within 0.04 um of
  the nearest in r42). Where a pin that an ECO takes off a net was reached
  over M4, that jumper stays on the net as a dead end, since no layer
  above M3 may change: ``status_enabled`` left two on
  ``spare_ctl0_zero``, where the island's tie net reached the D pins of
  ``dff0`` and ``dff1``. The finish step lists them and counts every
  other violation.
- Where the trim keeps wiring above M3 that no longer leads to a pin, the
  router can take part of it off, and the stage then stops at the splice
  (``the router moved wiring that it was to keep``). In a build of the
  folded base before the operand clocking this stopped ``mac_trial`` on
  bit 13's net and four of eight nets tried for ``extension_trial``, and
  a fifth stopped on a kept wire that still touched the moved pin. On
  base B it rules out every D net beside ``spare_strip31`` that reaches
  its register over an M4 jumper serving that register alone. Such a
  change needs another net.
- The trim handles default-width wires only, and fails on others.
- The ECO's database is read back from its DEF and keeps dont_touch, but
  nothing else that the base's database holds beyond the DEF. The tile's
  views written from it give a minimum period of 909.9 ps against 908.6
  ps from the base's database; a DEF round trip of the unchanged base
  gives 909.9 ps as well.
- The stage repairs nothing. A fix that misses timing needs another
  island or a new base.
