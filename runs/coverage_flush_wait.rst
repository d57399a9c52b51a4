Coverage: the selector's flush wait
===================================

The top's sign-off configuration excluded the line text ``if (record_free) begin`` of
``sss_selector`` from coverage. The entry came with release 1.1 (commit eae5449) for the wait for
a free record register after a map with a site count of 0, which the collect state never meets.
The flush state's wait for the same register has the same text and was left out with it.
Release 3.0's RTL (commit 3b50023, change 10 of the specification) removed the collect state's
wait together with the no-pick-by-limit branch. From then on the text matched the flush wait
alone (``rtl/sss_selector.v`` line 286), which the benches reach, so the entry hid a live branch
behind a reason that no longer held. Commit 74e881b removes it.

Runs
----

Coverage needs only the sources, so no layout view and no ``-D`` entry was needed. With 4 cores
the top's runs took about 35 s and the tile's 18 s:

.. code-block:: text

   signoff run signoff/sss_top.toml --only coverage -j 4 --out build/cov/top_before -v   # at 143dea5
   signoff run signoff/sss_top.toml --only coverage -j 4 --out build/cov/top_after -v    # at 74e881b
   signoff run signoff/sss_tile.toml --only coverage -j 4 --out build/cov/tile -v        # at 74e881b

Before, with the entry:

.. code-block:: text

   PASS  coverage     6 of 6 items passed, 34 s
           pass exclude/sss_selector/if_(record_free)_begin: this exclusion matches 2 points
           pass lines: 100 % (at least 90), 602 of 602 covered
           pass branches: 100 % (at least 90), 299 of 299 covered

After, without it:

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 33 s
           pass exclude/sss_tile_forward/even_least[8]_?_8'hFF: this exclusion matches 4 points
           pass exclude/sss_tile_forward/odd_least[8]_?_8'hFF: this exclusion matches 4 points
           pass lines: 100 % (at least 90), 606 of 606 covered
           pass branches: 100 % (at least 90), 301 of 301 covered
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release

``coverage/uncovered.txt`` is empty. The run's data files, annotated with ``verilator_coverage
--annotate-points`` over all thirteen runs, give the flush state's points:

.. code-block:: text

    000040         default: begin
   +000040  point: type=line comment=case hier=sss_tb.dut.u_selector
   ~000039           if (record_free) begin
   +000039  point: type=branch comment=if hier=sss_tb.dut.u_selector
   -000001  point: type=branch comment=else hier=sss_tb.dut.u_selector

The if arm is taken in ten of the thirteen runs. The else arm, the wait itself, is taken once, in
``backpressure``. That run holds ``site_ready`` low for 9,000 cycles from the last beat of its
first map, whose site count is 4. The selector then waits in the decide state for its fourth
pick, with the first three records in the output register, the record register and the held
pick. When ``site_ready`` rises, the first record leaves and the second moves to the output
register. In that cycle the fourth pick is decided and the third record enters the record
register, so the flush state finds the register full for one cycle (88,556 ns into the run),
until the output register empties. We found the cycle with a bound probe of the selector's
state, built in the build folder and not kept.

========================  ==================  ==================
Top, ``--only coverage``  Before (143dea5)    After (74e881b)
========================  ==================  ==================
Exclusion texts           3 (10 points)       2 (8 points)
Lines                     602 of 602, 100%    606 of 606, 100%
Branches                  299 of 299, 100%    301 of 301, 100%
========================  ==================  ==================

The tile's configuration did not change. Its run gave 255 of 255 lines and 143 of 143 branches,
with the same forward-distance exclusion (4 points on each of its two lines).

The other entries
-----------------

We read each remaining exemption of both configurations against the RTL. None is stale, and none
was changed:

- Forward distance saturation (``sss_tile_forward``, both levels). Each text matches one line
  (96 and 97). With the edge ring masked, the forward distance of a map with no hazard peaks at
  192 (rows 71 and below, columns 71 and 72, rechecked on the model's mask), so the previous-row
  term stays at or below 196 and bit 8 is never set. Note that the exclusion takes all four
  points of each line, and three of them (both arms of ``mask ?`` and the unsaturated arm) are
  reached by the benches, for example 51,437, 18,355 and 18,355 times in ``workload``.
- Constant ``site_data`` bits (``[[allow]]``, top). The 24 names are exactly the bits that
  ``sss_record_output`` drives with 0: 7, 15, 27 to 31, 36 to 39 and 51 to 63. Bits 48 to 50 carry
  the cause code, and bit 35 left the list with commit bc15ce8.
- Scan ``[[inserted]]`` entries (both levels). The RTL ties ``scan_out`` to 0 at both levels and
  the tiles' ``scan_in`` to 0 in ``sss_top``, and in the RTL the tile's ``scan_in`` reaches no register. The
  flow runs ``scan_replace.tcl`` after the floorplan and ``scan_stitch.tcl`` after global
  placement at both levels.

Not run
-------

Only the coverage check and ``signoff lock`` (LOCK PASS, 27 files) were run. No case was added,
since the locked benches reach the branch. That reach rests on one cycle of ``backpressure``. If
a later change lost it, coverage would still pass at 300 of 301 branches and would list the line
in ``uncovered.txt``.
