r11: first full sign-off of the tile and the GDS merge
=======================================================

The routed tile of r10, with its port buffers, went through the whole
sign-off (``signoff run signoff/merino_slice.toml -j 8``, 15.5 minutes).
Timing, electrical limits, clocks, routing, grid, IR drop, equivalence
with the synthesized netlist and the proof against the RTL passed. The
decks failed, and so did every check that runs the bench.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, setup +44.8 ps at SS, hold +12.4 ps at FF
   * - electrical
     - pass, 13 of 13
   * - ir
     - pass, 0.141% on VDD and 0.129% on VSS (limit 0.8%)
   * - routing
     - pass, no marker of the router's checker
   * - lvs
     - fail, gds/cells
   * - drc
     - fail, gds/cells and 31 rules that stock blocks do not break
   * - bench, coverage, mutants, gatesim
     - fail, runs ``test=core_reset`` and ``test=disable``

Decks
-----

Both decks first hold the GDS to the database::

    fail gds/cells: 28432 cells differ between the GDS and the database:
    FILLER_101_1009 (DECAPx6_ASAP7_75t_R) is not at its place in the GDS, ...

The merge script gave KLayout the technology LEF alone, as the platform's
layer file does. KLayout then made a dummy macro of no size for every cell
(with a warning only), and a cell that the DEF places flipped (FS) was put
at its row's lower edge in place of its upper edge. The filler
``FILLER_101_1009`` shows it:

.. list-table::
   :header-rows: 1

   * - GDS
     - transformation (units of 0.25 nm)
   * - technology LEF only
     - m0 217944, 109080
   * - technology and cell LEFs
     - m0 217944, 110160

The merge now reads the technology LEF and the LVT, RVT and SLVT cell LEFs,
all by their full paths, so that no path depends on the DEF's folder. It
still stops when a via of the DEF's wiring is missing from the GDS, which
was seen to fail once on a merge without the technology LEF. The decks
then passed with ``--only drc,lvs`` (6.6 minutes): LVS 7 of 7, and DRC 3
of 3 with 12,709 markers in 8 rules that stock blocks break too.

The rule failures of the first run (``ACTIVE.S.2A``, ``LIG.LISD.S.9A``,
``M1.A.1`` and 28 more) all came from the misplaced cells, whose diffusion
and first metal overlapped their neighbours'.

Bench
-----

The runs ``test=core_reset`` (``res_valid`` 0 at edge 1768, expected 1)
and ``test=disable`` (at edge 1526) of the block's testbench fail on the
RTL as well as on both netlists, so they lie in the RTL or the bench and
not in the tile's layout. Coverage and mutants need a bench that passes
and were not measured. These items stand in signoff/pending.
