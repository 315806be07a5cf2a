..
   ==========================================================================
   r06_clock_tree_balanced.rst: clock tree with scan reorder and balance
   ==========================================================================

=======================================
R06 Clock Tree with Scan Reorder
=======================================

1 Purpose
=========

The second clock tree on the placed database of R04, built to remove the
causes that R05 showed: 17,857 hold buffers and a slow-corner skew of
80.9 ps against the limit of 80 ps.

2 Diagnosis of R05
==================

The latencies of R05 were read at both corners with sign-off's own mean
arrival procedure, grouped by clock branch, and the hold buffers were
counted by the pin that each one drives. Three causes stood out.

- Scan links. 9,323 of the first-level hold buffers drove an SI pin. The
  chains were stitched by location before the tree existed, so neighbouring
  scan flops sat on different branches, for example a tag-table register
  at 153 ps and a joiner register behind a gate at 212 ps (FF).
- Gate feeds. One feed buffer drove 19 clock gates (97 fF, 56 ps of slew),
  and its gates took 43 ps instead of about 28 ps. Gated branches arrived
  up to 60 ps after the free registers of the taps.
- Margin. Placement's hold margin of 15 ps was kept after the tree, so
  short scan links between registers on one leaf were buffered too.

.. code-block:: text

   [INFO RSZ-0046] Found 13877 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17857 hold buffers.
   first-level loads of hold buffers: SI 9,323, hold buffer 4,404, D 2,930

3 Fix
=====

Commits 6b1b42f and dc2d42c change only the clock-tree stage:
``scan_reorder.tcl`` reorders each chain by leaf clock net after the tree is
built (members, lengths and ports kept, synchronizer stages kept together),
a gate feed takes at most six gates, early branches get balance buffers at
their root from measured slow-corner means, and the hold margin after the
tree is 5 ps. Clock-tree instances take their net's name with ``_buf``,
because the netlist of R05 gave 33 instances the name of a net.

.. code-block:: text

   cts_tree: 3 trunk buffers, 4 taps, 7436 registers, 45 gates on 9 feeds, 16 macro clock pins
   scan_reorder: 18 chains, 18580 registers, 16993 scan inputs moved, 1702 links across clock leaves
   post_cts: target 241.3 ps from 11056 gated registers, 24 balance buffers
   [INFO RSZ-0046] Found 4121 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5637 hold buffers.

4 Results
=========

Slack is read in ``func``, one corner a session, with placement parasitics
(``make records-cts``). The following table compares the two trees.

==============================  ==================  ==================
Figure                          R05                 R06
==============================  ==================  ==================
Setup WNS / TNS at SS           -11.7 / -205.6 ps   +2.0 / 0.0 ps
Hold WNS / TNS at FF            -21.7 / -1670 ps    +4.4 / 0.0 ps
Hold buffers                    17,857              5,637
Cells / cell area               118,988 / 15,419    106,786 / 14,531
``core_clk`` insertion at SS    314.2 ps            311.6 ps
``core_clk`` skew SS / FF / TT  80.9 / 62.5 / 67.7  64.3 / 46.9 / 52.7
Clock pin slew at TT            33.7 ps             33.7 ps
==============================  ==================  ==================

``scripts/check_clock_tree.tcl`` passes at every corner and mode on the
R06 tree (placement parasitics). Its lines at the slow corner:

.. code-block:: text

   corner   mode   clock           pins   ins/ps  skew/ps  slew/ps  verdict
   slow     func   core_clk       18516    311.6     64.3        -  pass
   slow     shift  core_clk        7460    311.6     57.4        -  pass
   slow     func   fabric_clk        88     70.6      2.7        -  pass

5 Not checked
=============

The figures rest on placement parasitics, and the routed figures come with
the next stages. In ``shift`` the clock figures cover only the 7,460
registers behind no gate, because a gate whose SE is held at 1 passes no
edge in OpenSTA. The latest branches (plane 1 joiner and head registers at
about 261 ps mean) set the insertion delay, since the balance can only
delay early branches.
