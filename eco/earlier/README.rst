Earlier ECO scripts
===================

Patches of ECO and routing scripts that the current layout does not use.
Neither make nor CI reads this folder. Each patch was written by
``git format-patch -1 COMMIT --stdout`` and applies with ``git apply`` to a
checkout of the commit named as its base.

.. list-table::
   :header-rows: 1

   * - patch
     - base
     - what it does
     - why it is not used
   * - c102a88_eco_marker_guides.patch
     - 446ad69
     - The ECO also runs on the route stage's router markers and gives the
       nets at them new wires and guides. routing.tcl holds the route
       stage's layers and adjustments for the ECO's incremental global
       route.
     - On run P the new guides took the markers at the mouth of the
       channel of banks 4 and 5 from 60 to 88 and then 117 (runs/r10). The
       route stage no longer leaves markers there (place.tcl holds the
       mouth to 35% in global placement), and the Metal5 channel
       adjustment is the proc bank_channel_adjustment in load.tcl.
