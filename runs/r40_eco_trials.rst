r40: the metal-only ECO stage and its trials
============================================

The ECO stage (``make eco``, commit ``e1ef4a7``) was qualified on the
routed layouts of r39 with one trial on each level (commit ``7617412``):
two spare inverters of one island put in series in front of the loads of
a functional net, a function-neutral change in the shape of a real fix.
The chapter Spare cells and metal-only ECOs describes the stage and how a
fix is made.

Choice of the nets
------------------

Two inverters and a detour of about 15 um were expected to cost 30 to 50
ps at SS, so each trial net has at least 80 ps of setup slack at 937.5 ps
at every endpoint it reaches, by the base's sign-off timing (``--only
slack,electrical`` of ``merino_slice_g1067`` and ``merino_mac_g1067`` on
r39's layouts). A net that gains a pin is rerouted whole, so its base
wiring must lie within the stage's M1 to M3.

.. list-table::
   :header-rows: 1

   * - trial
     - net
     - loads moved
     - island, distance
     - base slack at the endpoints
   * - ``slice_trial``
     - ``_03538_``, C2 of the cascade adder towards ``c2_sum[1]`` and
       ``[2]``
     - 2
     - ``r1c3``, about 15 um
     - 266.7 and 212.9 ps
   * - ``mac_trial``
     - ``_02940_``, the accumulator's bit 13 into its four entries
     - 4
     - ``ctl0``, about 12 um
     - 575 ps

The tile's net has a fan-out of two, not several. The three cascade adder
nets with three or more loads and 80 ps at every endpoint (``_03955_``,
the C1 swap select with 26 loads, and ``_04058_`` and ``_04059_`` with 23
each) are wired on M4, so they could lose pins in this stage but not gain
the inverter's input.

The stage
---------

.. code-block:: text

   base build/merino_slice/final.def
   cells added 0, removed 0, resized 0, moved 0
   nets with other pins 4: _03538_ eco_trial_inverted eco_trial_restored spare_r1c3_zero
   nets with other wiring 4: _03538_ eco_trial_inverted eco_trial_restored spare_r1c3_zero
   layers allowed M1 V1 M2 V2 M3
   layers changed M1:12 V1:12 M2:63 V2:28 M3:44
   stage time 20 s

The island's tie net loses the inverters' inputs. Every island's
``spare_*_zero`` has a short M4 jumper in both bases, so a net that only
loses pins keeps its wiring and has the branches to the lost pins cut,
rather than being rerouted. Every place-and-route step ran in the router,
which did not fail at any step.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice_trial``
     - ``mac_trial``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's ``nets_rerouted``)
     - 4
     - 4
   * - wiring paths changed, by layer
     - M1 12, V1 12, M2 63, V2 28, M3 44
     - M1 8, V1 8, M2 48, V2 24, M3 38
   * - stage run time
     - 18 to 21 s; 45 s with the GDS and views; 2 min 9 s the first time,
       with the base's parasitics run
     - 10 to 12 s; about 27 s with the GDS
   * - stage's estimate before routing, edited path at SS
     - 200.6 ps
     - not recorded
   * - sign-off setup / hold at 937.5 ps
     - +23.6 / +12.0 ps (base +22.9 / +12.0)
     - +46.7 / +6.3 ps (the base's)

On the tile's edited path the slack at SS fell from 266.7 to 195.7 ps in
sign-off: the detour and the two inverters cost 71 ps, more than the 30
to 50 ps expected. ``make eco-trial`` rebuilt both DEFs byte for byte.

Sign-off
--------

Each trial's configuration (``signoff/merino_slice_eco_slice_trial.toml``,
``signoff/merino_mac_eco_mac_trial.toml``) includes its level's limits,
budgets and the grade's settings, the block's on the release tile run
of its grade, with a ``[frozen]`` table against the base's routed DEF:
keep ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``ports``,
``clock_tree`` and ``logic``, and the layers V3 and M4 to M9 with their
vias frozen by the rule.

The first whole runs passed every check but ``record``, which failed
because ``runs/signoff.csv`` had no row for the trial configurations.
Both then ran whole with ``--record``:

.. code-block:: text

   SIGNOFF PASS merino_slice_eco_slice_trial: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merino_mac_eco_mac_trial: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passed 20 of 20 items in both, with 0 changes on every item.
The tile's trial took 13.7 minutes at eight jobs, the block's 27.4.

Checks of the stage seen failing
--------------------------------

On bad inputs the stage stopped: a moved cell, an altered held wire and
a layer range too narrow for the routed change, each in the layer check;
an edit that left a negative slack (func at SS, -17.70 ps) before
routing; a connection to a pin already on a net. The trim refused a wire
left on a lost pin, and the final rule check caught a dead-end stub, both
real faults of an early version of the trim. The route step's violation
check and the splice's pin check were not seen failing.

Not checked
-----------

- Only function-neutral changes were run; the stage has no step for an
  RTL patch, which a functional fix needs.
- A net that gains a pin must be wired within M1 to M3 in the base; the
  stage does not extend an existing tree.
- The trim handles default-width wires only.
- The ECO's database is read back from its DEF and keeps dont_touch but
  nothing else beyond the DEF; the tile's views from it give a minimum
  period of 909.9 ps against the base database's 908.6 ps, as a DEF round
  trip of the unchanged base does.
