Release 1.0
===========

Release 1.0 is commit 2a69ec4 and the documents that follow it. Its design
is not signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Wall time
   * - ``make signoff SIGNOFF_RUN=S4``, clean checkout
     - 55a26f0
     - SIGNOFF FAIL (electrical failed, ir open); measure and views-check
       failed, the other project scripts passed
     - 1,697 s
   * - ``signoff run signoff/demod.toml --release``
     - not run
     - none
     - none
   * - continuous integration (``.ci/run``), clean checkout
     - 2a69ec4
     - passed
     - 640 s

The release run was not made. The whole run S4 already fails, so the
release bars, under which nothing may be open, cannot pass, and there was
no time left for a second whole run on the release commit. The release
goes out from the best routed layout, that of run S4, with every open item
in signoff/pending. The layout of the release commit differs from S4 by the
setup repair after the shift hold stage (runs/signoff.rst).
