===================================================
r10: layout rebuilt for the clock and route records
===================================================

1. Run
======

``make final eco-layout THREADS=8`` in the working checkout with an empty
build folder, first at commit 8963225 and again after the tools recipe of
the clock report (commit ab52d3f) made every stage out of date. Both builds
gave the same final DEF of the base (MD5 ``c5b0fd34``), and the second took
6 minutes 47 s for both revisions. No sign-off run was made on this layout.
Its memory clock report equals the table of the r08 record to the last
digit. The layout decided three records, each from a script that stays in
the flow.

2. Pin order
============

``scripts/pin_table.py`` wrote the table of the 298 signal pins of the base
abstract (249 rows) into the integration notes, and ``make check-pins``
found both revisions' abstracts equal to it. A copy of the base abstract
with ``res_valid`` moved 0.01 um failed with that one difference.

3. Clock tree
=============

The clock report (``make clock-report``, ``make eco-clock-report``) gave the
following figures for ``clk`` in ns. Modes ``func`` and ``shift`` agree, and
``pclk`` is 0.488 to 0.539 ns slow and 0.215 to 0.234 ns fast on both.

=============================== ======================= =======================
Figure                          Base                    Revision
=============================== ======================= =======================
Registers, slow, least/mean/max 1.468 / 1.604 / 1.755   1.469 / 1.607 / 1.760
Register skew, slow / fast      0.286 / 0.126           0.291 / 0.130
Memories, slow, least/mean/max  0.962 / 1.111 / 1.356   0.963 / 1.113 / 1.359
Registers, fast, mean           0.725                   0.726
=============================== ======================= =======================

The latest registers sit behind a clock gate of the decision unit and the
earliest on an ungated leaf of the spine, so the skew is above the clock
tree stage's aim of 0.15 ns. Sign-off times every path on propagated
clocks, so the skew is counted in the slack that it reports.

4. Route usage and R9
=====================

``make route-usage`` read the global route guides by region. The
following lines are from ``usage.txt``.

::

  region      layer   dir adjust tracks gcells   mean    p95   peak  >=90%  >100%
  spine       Metal4  V      15%   11.3  17304   38.3   79.2  105.0    268      3
  spine       Metal5  H      15%   12.2  17304   28.7   63.6  133.3     71     19
  channels    Metal3  H      25%   11.7   4704   43.3   95.8  109.1    418     58
  channels    Metal5  H      15%   12.5   4704   51.2   96.4  135.7    415     98
  south band  Metal5  H      15%   12.1  19500   18.0   64.3  109.1    132     13

Of the 82 gcells that the router lists over its adjusted capacity, 76 are
in the bank channels, 2 in the spine and none in the south band, and every
one still has free tracks. The spine's gcells at 90% or more lie mostly at
the mouths of the east bank channels, where the interpolator's nets carry
0.3 to 5.7% of the wires. 60% of the interpolator's cells are in the spine.
A fence in the south band would lower the spine's cell density but not the
hot spots, so R9 was closed without a layout change.

5. Unchecked
============

The fast corner's clock figures use the one extraction of the flow,
not the minimum RC that sign-off uses at that corner.
