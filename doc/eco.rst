Spare cells and metal-only ECOs
===============================

A logic fix after tape-out is made in metal only, from the spare islands
in the base layers of both levels (floorplan chapter, Spare cells). The
fix is a change file that reconnects spare pins and existing nets. The
ECO stage applies it to the level's routed release database, reroutes
only the nets whose pins changed, within M1 to M3, and writes a layout of
its own, which an ECO sign-off configuration judges against the base with
sign-off's ``[frozen]`` check. No cell is added, removed, resized or
moved, so every mask from the cells up to V2 is the base's, and so are
V3 to M9.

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
   ``merino_mac``). It times the patched netlist at 937.5 ps in both
   modes at SS and FF, with sign-off's parasitics of the base for every
   net it leaves alone and the placement estimate for the changed ones,
   and stops on any negative setup or hold slack. It then routes, checks
   and writes ``build/eco/NAME/`` (DEF, database, netlist, GDS, and the
   tile's views). ``reports/eco_layers.rpt`` there lists the nets and
   layers that changed.
4. Copy a trial's configuration to ``signoff/LEVEL_eco_NAME.toml`` and
   point its ``[files]`` at ``build/eco/NAME``. The ``[frozen]`` table
   keeps base layers, pins, pin order, outline, ports and clock tree, and
   its ``layers`` list every layer above M3 (V3 to M9). A function-neutral
   change also keeps ``logic`` and is compared with the base's synthesis
   netlist. A functional fix changes the RTL as well, and the stage has
   no step for that yet: its RTL patch would stand in ``eco/NAME/``, be
   applied by the build to a copy of the RTL, and ``files.synth`` would
   name the netlist synthesized from that copy. Only function-neutral
   changes have been run.
5. Run ``make eco-signoff ECO=NAME LEVEL=... SIGNOFF_FLAGS=--record``
   once and commit ``runs/signoff.csv``; later runs compare with those
   figures. The fix is signed off on SIGNOFF PASS, ``frozen`` included.

The stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - fails on
   * - edits and timing (``flow/eco/apply.tcl``)
     - applies the change file to the routed database, lifting and
       restoring the spares' dont_touch, and times it
     - an unknown name, a pin already on a net, an open input, a net with
       no driver or two, any negative slack
   * - trim (``flow/eco/wiring.py trim``)
     - cuts from a net that only lost pins the branches that served them
     - a wire left on a lost pin, or the rest of the net in two pieces
   * - route (``flow/eco/route.tcl``)
     - in a session read from the DEF, makes every other net special with
       its shapes as special wires and routes the changed nets on M2 and
       M3, with pin access on M1
     - any router violation
   * - splice and check (``flow/eco/wiring.py``)
     - splices the new wiring into the patched DEF and compares it with
       the base's
     - a cell added, removed, resized or moved (fill included), a held
       net's wiring changed, a layer outside M1 to M3
   * - finish (``flow/eco/finish.tcl``)
     - reads the result back, restores dont_touch, runs the router's rule
       check over the whole layout and writes the netlist
     - any rule violation

The range is M1 to M3 at both levels. In the tile, M4 and M5 carry the
edge pins and the clock tree. At the block level, M4 and M5 carry the
block's own ports and the tiles' pins that its wires land on, M6 and M7
the clock trunk, and M8 and M9 the grid.

The trials
----------

Both levels were qualified with a function-neutral change in the shape
of a real fix: two spare inverters of one island put in series in front
of the loads of a functional net (r40).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - base slack at its endpoints, 937.5 ps
     - stage time
   * - ``slice_trial``
     - both loads of ``_03538_`` (C2 of the cascade adder, towards
       ``c2_sum[1]`` and ``[2]``) behind ``spare_r1c3_inv0`` and ``inv1``,
       about 15 um away
     - 212.9 ps and more
     - 20 s, 45 s with the GDS and views
   * - ``mac_trial``
     - the four entry registers of the accumulator's bit 13 (loads of
       ``_02940_``) behind ``spare_ctl0_inv0`` and ``inv1``, about 12 um
       away
     - 575 ps
     - 12 s, 27 s with the GDS

Each changed four nets (the net, the two new ones and the island's tie
net) and no cell, and only M1 to M3 and their vias. On the tile's path
the detour and the two inverters cost 71 ps at SS in sign-off (266.7 to
195.7 ps), against 200.6 ps by the stage's estimate before routing.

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
  fan-out at 937.5 ps; the tile trial's 15 um detour cost 71 ps.
- A spare flip-flop stays on its domain's clock: ``clk`` in the tiles,
  the control region and the channel, ``apb_pclk`` only in ``ctl0``. Its
  clock pin is a sink of the built tree, so hooking it up changes no
  clock wiring.
- A net that gains a pin is rerouted whole, so its base wiring must lie
  within M1 to M3; a net that reaches M4 or above can lose pins but not
  gain one. The tile's trial net has a fan-out of two for that reason:
  no net of the cascade adder with three or more loads and 80 ps of
  setup slack at every endpoint is wired within M1 to M3 (the three that
  have the slack reach M4).
- The trim handles default-width wires only, and fails on others.
- The ECO's database is read back from its DEF and keeps dont_touch, but
  nothing else that the base's database holds beyond the DEF. The tile's
  views written from it give a minimum period of 909.9 ps against 908.6
  ps from the base's database; a DEF round trip of the unchanged base
  gives 909.9 ps as well.
- The stage repairs nothing. A fix that misses timing needs another
  island or a new base.
