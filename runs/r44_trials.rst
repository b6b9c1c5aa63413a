r44: the ECO trials signed off on the changed stage
===================================================

r42 changed the ECO stage: a net that gains a pin keeps its base wiring
and the new pin is routed to it within M1 to M3, and dead ends are cut
back to a junction. The two trials of r40 still passed the stage, but
their nets are now routed by other paths, so the DEFs that r40 signed off
are not those that ``make eco-trial`` builds; and ``extension_trial``,
the trial of an extension from wiring on M4 and M5, had run through the
stage only. This run signs off all three trials on release 1.3's base as
the stage now builds them. Nothing of release 1.4 changes: the trials are
function-neutral changes on the base, not part of ``make signoff``.

How it ran
----------

In an empty build folder, on commit ``8bcfc0d`` with the changes below:

1. ``make rev-layout``: both levels' base layouts, which passed the
   stage's digest check, and the revision ``status_enabled``, whose DEF
   is r42's byte for byte (sha256 ``b75ea08b...``).
2. ``make eco-signoff ECO=slice_trial LEVEL=merino_slice
   SIGNOFF_FLAGS=--record``, at four jobs.
3. ``make eco-signoff ECO=mac_trial LEVEL=merino_mac
   SIGNOFF_FLAGS=--record``, at four jobs. Every check passed but
   ``power``, ``ir`` and ``levels``, which could not run: ``there is no
   file build/signoff/merino_slice_g1067/report.json``, the tile's run
   that the block's configurations name. ``make eco-signoff`` now makes
   that run first for the block (``flow/eco.mk``).
4. ``make slice-signoff-g1067`` (SIGNOFF PASS, 28 checks, setup +22.9 ps
   and hold +12.0 ps, r43's figures), then the block's two trials whole
   at eight jobs with ``--record``, one after the other: ``signoff run
   signoff/merino_mac_eco_mac_trial.toml`` and ``signoff run
   signoff/merino_mac_eco_extension_trial.toml``. The second
   configuration is new: the block trial's, with the extension trial's
   DEF and GDS.
5. ``make rev-layout`` again: the changed ``flow/eco.mk`` is an input of
   the stage, which ran again for ``status_enabled`` (26 s) and wrote the
   same DEF (``b75ea08b...``).

The stage
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice_trial``
     - ``mac_trial``
     - ``extension_trial``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed whole, extended, trimmed
     - 2, 1, 2
     - 2, 1, 2
     - 2, 1, 2
   * - the extended net
     - ``_03538_``: every load moved, so no wiring is left after the
       trim and it is routed from its pins (M2 8.5 um, M3 7.5 um)
     - ``_02940_``: the same (M2 6.2 um, M3 4.2 um)
     - ``_02000_``: joined on M3 0.855 um from the new pin, its M4 and
       M5 wiring kept (M2 0.5 um, M3 0.4 um added)
   * - wiring paths changed, by layer
     - M1 10, V1 10, M2 50, V2 22, M3 34
     - M1 8, V1 8, M2 55, V2 30, M3 48
     - M1 6, V1 6, M2 19, V2 6, M3 10
   * - stage time
     - 38 s
     - 26 s
     - 35 s
   * - worst setup slack through the changed nets at SS, 937.5 ps, by the
       stage's estimate before routing
     - 200.5 ps
     - 534.2 ps
     - 121.2 ps

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``merino_slice_eco_slice_trial``
     - ``merino_mac_eco_mac_trial``
     - ``merino_mac_eco_extension_trial``
   * - verdict
     - SIGNOFF PASS, 28 checks, 29.8 min at four jobs
     - SIGNOFF PASS, 30 checks, 26.4 min at eight jobs
     - SIGNOFF PASS, 30 checks, 24.4 min at eight jobs
   * - ``frozen``
     - 20 of 20 items, 0 changes on each (``logic`` among them)
     - the same
     - the same
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 4
     - 0, 0, 0, 0; 4
     - 0, 0, 0, 0; 4
   * - setup at SS, hold at FF, 937.5 ps
     - +23.5 ps, +12.0 ps (base +22.9, +12.0)
     - +46.7 ps, +6.3 ps (the base's)
     - +46.7 ps, +6.3 ps (the base's)
   * - the edited paths at SS, 937.5 ps
     - ``c2_sum[1]`` +200.8 ps, ``c2_sum[2]`` +201.3 ps (base 266.7 and
       212.9 ps; r40 195.7 ps on the first)
     - the four entries' bit 13, +537.1 to +543.3 ps (base 575 ps)
     - ``wr_hop[2]`` +177.1 ps (the stage's estimate 175.5 ps on the
       base's parasitics, 198.4 ps before the change)

The edited paths' slack was read in a session of OpenSTA on each run's
routed DEF and SS parasitics with the function-mode constraints at 937.5
ps, outside sign-off (its helper's checks were not loaded); the other
figures are sign-off's. The tile trial's detour and two inverters now cost
66 ps on ``c2_sum[1]``, against 71 ps in r40.

``runs/signoff.csv`` took the new figures of the trial configurations
(``--record``): the tile trial's setup slack 0.02358 to 0.023546 ns,
power 4.5398 to 4.53977 mW and wire length 52,732.4 to 52,731.8 um, the
block trial's wire length 20,566.8 to 20,566.9 um, and the extension
trial's rows, which are new. No row of a release configuration changed.

Where sign-off's DRC ran
------------------------

Sign-off's DRC runs its deck on a drawn sample of 10 um windows: 35 in
the tile, 105 of the die's 525 in the block. The windows that each run
drew were read from the GDS clips in its ``drc`` folder (the extent of
their V1 shapes, by a KLayout script outside the project), and the
changed wiring from the difference between each trial's DEF and the
base's, net by net:

.. list-table::
   :header-rows: 1

   * - run
     - changed wiring, um
     - windows drawn over it
   * - ``merino_slice_eco_slice_trial``
     - x 56.5 to 65.0, y 22.8 to 30.7
     - ``window2`` and ``window7``, which cover it
   * - ``merino_mac_eco_mac_trial``
     - x 5.6 to 12.1, y 728.9 to 735.7
     - ``window2``, ``4``, ``5`` and ``7``, which cover it
   * - ``merino_mac_eco_extension_trial``
     - x 1.0 to 1.5, y 716.5 to 717.0
     - ``window8``, which covers it
   * - ``merino_mac_eco_status_enabled``, the revision, in the run of
       ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
       ``6624e17``
     - x 1.6 to 8.2, y 729.0 to 736.1
     - ``window4`` and ``window7``, which cover it

The three block runs drew the same 105 windows, the first eleven of them
around the control region's west end, so r42's open question, which of
the windows hold the revision's wiring, has this answer. The rest of each
die is checked only in the drawn sample.

The release run after the change
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
``6624e17``, the trials' commit with the changed ``flow/eco.mk``, with an
empty ``HOME`` and an empty build folder, in 118.7 minutes on eight
cores, while ``.ci/run`` ran on another clean clone of the same commit
for its first 22.2 minutes (11 of 11 checks passed) and the window
clips above were read. All four whole runs ended on SIGNOFF PASS (28, 28,
31 and 31 checks) with r43's figures: the tile +163.3 / +12.0 ps at 1111
ps and +22.9 / +12.0 ps at 937.5 ps, the revision +220.2 / +6.3 ps and
64.00 mW at 1111 ps and +46.7 / +6.3 ps and 75.30 mW at 937.5 ps. All 22
checks passed, and the revision's DEF is r42's byte for byte
(``b75ea08b...``).

Not done
--------

- The trials stay outside ``make signoff`` (``make eco-trial`` builds
  them; ``make eco-signoff`` signs one off).
