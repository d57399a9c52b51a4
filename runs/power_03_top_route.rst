Run power_03: the top's ECO route stopped with signal 11
=======================================================

The first builds of release 3.0's top (commit 24b7216, release 2.2's tile views, 4 and then 8
threads) both stopped in the routing step's post-route ECO, at the same place, right after the
ECO's detailed placement and before its incremental route:

.. code-block:: text

   [INFO FLW-0094] trunk_0_3   1 loads, 1.566 to 1.566 ns, late: 2 of 2 pads taken out, 8 above it (window 1.318 to 1.420 ns)
   [INFO FLW-0093] port balance: mean 1.718 ns over 2705 registers, ... 15 drivers padded with 16 buffers, 2 pads taken out
   ...
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    ...
    8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*, ...> &)

The router's pin access crashed on a row of instances. The port balance had taken two pads out
of the routed tree above ``trunk_0_3``, whose one load is the stream region
``clock_region_stream_7``. Release 2.2 took one pad out of the same chain and routed. The same
database with the pad removal switched off (scratch copy, run exA) passed the incremental route
with no violation, so the removal of routed pads is what stops the router.

Cause and fix
-------------

The tree stage pads every stream region up to 0.05 ns below the latest stream region (1.56 ns
at placement in this build), rounded up to a whole pad, while the post-route ECO holds the
stream registers to ``SSS_STREAM_LIMIT`` (1.42 ns). ``clock_region_stream_7`` holds one register
at 0.735 ns, took 7 pads and then 1 more, and so reached the ECO about 0.15 ns beyond its limit.
The tree stage now stops a stream region at the last whole pad below both its level and
``SSS_STREAM_LIMIT``, so that the ECO only adds pads to it.
