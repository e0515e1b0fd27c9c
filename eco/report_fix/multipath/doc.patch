--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -277,7 +277,7 @@
      -
    * - 25
      - ``no_path``
-     - No pass completed, or no peak exceeded the threshold
+     - No pass completed, a pass overran, or no peak exceeded the threshold
    * - 24
      - ``saturated``
      - A power or a noncoherent sum of this cell saturated
@@ -338,9 +338,9 @@
 are 0, ``width`` and ``width_edge`` are 0 and ``no_second`` is set. With ``no_second`` set,
 ``second_edge``, ``second_index``, ``second_delay``, ``second_hypothesis`` and
 ``second_power`` are 0. If no pass completed, ``noise_floor`` is 0 too. With
-``overrun`` set, the power, delay, floor, width and second-path fields, and the
-``width_edge``, ``no_second`` and ``second_edge`` flags, come from whatever the
-ring held, and mean nothing.
+``overrun`` set, ``no_path`` and ``no_second`` are set, so every field of the
+earliest peak, the width and the second path is 0. Only ``noise_floor`` and
+``saturated`` then come from whatever the ring held, and mean nothing.
 
 Every field of word 2 has a fixed width, so its layout is the same for every
 ``LANES`` from 48 to 80, and the lane fields are 7 bits wide in words 1 and 2.
@@ -381,8 +381,9 @@
    * - 0x000
      - ID
      - RO
-     - 31:24 0x48, 23:16 0x43, 15:8 ``LANES``, 7:0 revision (0x02; the base
-       revision reads 0x01)
+     - 31:24 0x48, 23:16 0x43, 15:8 ``LANES``, 7:0 revision (0x12 after
+       metal fix 1, 0x02 before; the base revision reads 0x11 and 0x01). Bits
+       7:4 count metal fixes
    * - 0x004
      - CTRL
      - RW
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -101,6 +101,10 @@
 ``M[d] >= M[d + 1]``. On a flat top the first lane of the top is taken. If no
 lane qualifies, the report has ``no_path`` set and carries the floor.
 
+A cell with a pass that overran has no earliest peak, whatever its sums hold,
+because some of the samples behind them had left the ring. Its report has
+``no_path`` set, like a cell in which no lane qualifies.
+
 Interpolation
 ~~~~~~~~~~~~~
 
@@ -838,6 +842,17 @@
 layers below V1, the clock tree, ports, pins, outline and the grid's upper
 layers, and the same setup and hold targets as the all-layer revisions.
 
+Metal fix 1 of release 1.2 changes only the metal layers of each revision's
+release 1.2 layout. A cell with a pass that overran reports no path (section
+Noise floor and earliest peak), and the revision field of ID reads 0x12 on the
+multipath revision and 0x11 on the base. The upper four bits of that field
+count metal fixes. The RTL makes the change in the same place as the metal
+does, so the earliest-peak search never sets ``found`` while the job's overrun
+flag is set. Gating the report's assembly instead would leave ``found`` and the
+peak registers different between the fixed netlist and the resynthesized RTL,
+which sign-off's equivalence check compares register by register. Nothing else
+changes.
+
 Release 1.3 adds the 1.25 GHz speed grade of the base (section Speed grade)
 and keeps release 1.2's four configurations as they are: their RTL, patches,
 scripts and settings, and so their final layouts. The speed grade's targets
