Clean 05: GDS against clean_04
==============================

Runs clean_04 and clean_05 built release 1.1 from the same flow files in two clones at different
paths, both at 8 threads. Their final netlists, DEF files and sign-off figures are the same, but
every GDS differs: the tile's, the top's and the ECO's top. We compared the GDS files record by
record and the other results by checksum, and wrote DEF from the stage databases.

Cause
-----

The GDS files differ only in the dates of the BGNLIB record and of every BGNSTR record. Record
count, library name (``LIB``), cell order and every other record are the same::

    BGNLIB  clean_04 (2026, 12, 25, 2, 0, 42, 2026, 12, 25, 2, 0, 42)
            clean_05 (2026, 12, 25, 6, 31, 2, 2026, 12, 25, 6, 31, 2)
    differing records by type {'BGNLIB': 1, 'BGNSTR': 56}     (tile)
    differing records by type {'BGNLIB': 1, 'BGNSTR': 214}    (top, ECO's top)

The dates are written by the ORFS GDS step (``do-gds``). Its merge script (``def2stream.py``)
saves the layout with KLayout's default options, which stamp the time of writing into every
structure, including the tile's cells inside the top. ORFS has no variable for the save options.
KLayout writes zeros there when timestamps are off.

Neither GDS nor DEF holds a path. The other differences are paths and dates outside the GDS:

====================================  ========================================================
File                                  Difference
====================================  ========================================================
``6_final.def``, ``6_final.v``        none
DEF of 1_synth, 3_place, 5_2_route    none, at both levels
every stage ``.odb``                  15 bytes, the clone's path in the RTL source file names
``6_final.spef``, ``eco*.spef``       the ``*DATE`` line
``1_2_yosys.v``, ``.rtlil``,          ``src`` attributes with the clone's path
``mem.json``, ``eco_extract.tcl``
====================================  ========================================================

Fix
---

``scripts/clear_gds_dates.py`` sets the 24 date bytes of BGNLIB and BGNSTR to zero, as KLayout
writes them with timestamps off, and touches no other byte. The Makefile runs it on the tile's
GDS in ``make tile-final``, on the top's in ``make top-final``, and on each ECO's after its GDS
step (``make eco1``, and ECO 2's stages). The flow scripts are unchanged, so both releases build
with the same targets.

We reran the ORFS GDS step twice on each level's final DEF of clean_04 and cleared the dates of
those two files and of the clean_04 and clean_05 originals. The four files of each level are
identical:

==============  ======================  ==================  ==============================
Level           Date records cleared    Bytes changed       sha256 of all four files
==============  ======================  ==================  ==============================
sss_tile        57                      684                 ``8f4ff255...62bb8e``
sss_top         215                     3,010               ``eb6f20c7...34ae37``
ECO's sss_top   215                     3,010               ``8865c72f...a0d72d``
==============  ======================  ==================  ==============================

Every changed byte lies inside a date field. Against the clean_04 original, KLayout's layout
compare finds the layouts equal cell by cell and layer by layer, and the XOR of the top cells is
empty on every layer (25 in the tile, 36 in the top). ``scripts/read_gds.py`` passes on the
cleared tile and top.

Not checked
-----------

- No clean build has run with the change. The tile step was run through the Makefile on one
  database, twice, with identical results.
- Sign-off DRC and LVS did not run on a cleared GDS.
- ``make top-final`` alone leaves the top's dates in place.
- The paths in the databases and the SPEF dates are left as they are.
