..
   ==========================================================================
   r02_ir_estimate.rst: estimated-load IR drop on the floorplan grid
   ==========================================================================

==============================
R02 Estimated-Load IR Drop
==============================

1 Purpose
=========

The grid is checked against the IR limit before the first placement, with
an estimated load. The specification's limit is 3% at 1.25 times the virus
power, which is 2.4% of 0.7 V at the power that sign-off measures.

2 Run
=====

``make ir-estimate`` on the floorplan database (flow scripts of commit
cb19d14): bumps from ``signoff/rsj_bumps.toml`` (15 bumps on the 50 um
checkerboard, 101 source points at strap crossings under the 16 um pads),
60 mW in all with 2.0 mW per macro and 3.5 W/mm2 in the centre of the die.

3 Results
=========

Denser M6 straps were tried after the first estimate, because the worst
drop sat under the parent store, far from a VSS bump. The following table
gives both runs.

=====================  ==========  ==========  ==========
M6 strap pitch         VDD drop    VSS drop    Limit
=====================  ==========  ==========  ==========
5.4 um (stock)         1.42%       2.10%       2.4%
2.7 um (adopted)       1.20%       1.71%       2.4%
=====================  ==========  ==========  ==========

The tool's lines for the adopted grid:

.. code-block:: text

   VDD worst drop 8.38 mV, 1.20% of 0.7 V (limit 2.4%), at PHY_EDGE_ROW_277_2_2_Left_1523 VDD M1 21.2220 75.8700
   VSS worst drop 11.98 mV, 1.71% of 0.7 V (limit 2.4%), at PHY_EDGE_ROW_458_2_2_Left_1704 VSS M1 21.2220 124.7400

.. image:: images/r02_ir_estimate.png
   :width: 480

4 Notes
=======

M8 and M9 are 2.0 um straps at a 6.0 um pitch, 33% of metal per rail. The
plan asked for 40%, which the kit's maximum M8 width and long-strap spacing
do not allow. M6 was made denser in place of M5 or M7 to keep the vertical
tracks free for the response bits. The estimate hangs the load on the tap
cells, which is pessimistic at row ends. The virus power itself is not
measured yet, so the figures are estimates.
