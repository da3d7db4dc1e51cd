T1: trial of the 1.15 GHz grade
===============================

Release 1.1's function, folded into ``rtl/`` (commit 0d3db03), was synthesized at 869 ps and
placed at both levels on release 1.1's floorplans, with scan, clock gates, OCV and uncertainty
in, to find which classes of path need work before anything is changed. The slice was then
taken through the tree, and the top through the tree on the routed slice's views. Slacks are
the flow's own at SS with scan_en held at 0, as sign-off's functional mode holds it, from the
path class report (``make flow-classes-LEVEL-STAGE``).

Synthesis at 869 ps gave 17,125 cells in the slice (16,625 at 943 ps) and 36,728 at the top
(35,313), with SLVT at 1.4% and 2.5% of cells. Its own slack estimates go by fan-out alone and
are not used.

Worst path of each class
------------------------

.. list-table:: ``txc_slice``
   :header-rows: 1

   * - Class
     - Placed
     - After the tree
     - Logic depth after the tree
   * - tag check (compare, victim, reservation)
     - +67.8
     - +41.3
     - 21 (6 inverters)
   * - deferred FIFO head
     - +73.3
     - +32.6
     - 19 (1 buffer, 6 inverters)
   * - request buffer
     - +89.7
     - +65.1
     - 21
   * - line state counters
     - +140.8
     - +82.6
     - 11
   * - fill staging into the banks
     - +180.1
     - +87.3
     - 12 (4 buffers)
   * - bank read to texel select
     - +187.0
     - +136.3
     - 12
   * - spine crossings
     - +133.5
     - +100.5
     - 2
   * - RAM paths (outside the units)
     - none
     - +195.8
     - 9

.. list-table:: ``txc_top``
   :header-rows: 1

   * - Class
     - Placed
     - After the tree
     - Logic depth after the tree
   * - gather, ``tex_`` outputs
     - +36.3
     - +11.4
     - 7 (``tex_ready`` into the skid clock gate)
   * - miss table
     - +27.8
     - +15.7
     - 23
   * - crossbar
     - +28.3
     - +29.4
     - 25
   * - ``l2_`` ports
     - +43.7
     - +31.9
     - 7
   * - core control counters
     - +57.5
     - +34.1
     - 21
   * - fill router
     - +123.9
     - +75.0
     - 8
   * - ``req_`` and ``tex_`` ports
     - +108.1
     - +77.9
     - 6
   * - spine crossings (slice pins)
     - +141.3
     - +87.7
     - 2

No class fails at placement or after the tree at either level. The top was placed on the
placed slice's views, and its tree built on the routed slice's views. Registers on port
paths sit within 11.1 ps of the mean clock arrival at every port group (``l2_`` 11.1, ``tex_``
9.6, ``req_`` 6.4 ps at the top, at most 5.4 ps in the slice), against sign-off's bound of 5%
of the period (43.5 ps).

What the trial decided
----------------------

- No SLVT swap, placement change, skew or RTL change was asked for by a path. The flow's own
  repair keeps SLVT at 1% to 3% of cells.
- The first slice floorplan at 869 ps grew the outline by one width step (134.784 x 89.910
  um), because the outline was computed from the synthesized cell area at 52%. The die-area
  goal of the slice failed on it (12,118 um2 against 11,820). The outline is now release 1's,
  written in the floorplan script, and the slice starts at 52.6%.
- The first slice route took two nets onto M6 in the pin row, which the abstract refuses. The
  route stage now blocks M6 over the pin row.
- The flow's stage lines with scan_en free read -113 ps after the top's tree, all on scan_en
  into the ring's shadow registers under the one-period crossing bound. The stage lines now
  hold scan_en at 0 and give the scan_en-free figure on a line of its own.

Not run here: routing of the trial databases and any sign-off check. Both came with the first
build (run B1).
