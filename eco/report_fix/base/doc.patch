--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -276,7 +276,7 @@
      -
    * - 25
      - ``no_path``
-     - No pass completed, or no peak exceeded the threshold
+     - No pass completed, a pass overran, or no peak exceeded the threshold
    * - 24
      - ``saturated``
      - A power or a noncoherent sum of this cell saturated
@@ -295,8 +295,9 @@
 
 With ``no_path`` set, ``delay``, ``hypothesis``, ``peak_power`` and ``index``
 are 0. If no pass completed, ``noise_floor`` is 0 too. With ``overrun`` set,
-the power, delay and floor fields come from whatever the ring held, and mean
-nothing.
+``no_path`` is set, so ``delay``, ``hypothesis``, ``peak_power``, ``index`` and
+``edge`` are 0. Only ``noise_floor`` and ``saturated`` then come from whatever
+the ring held, and mean nothing.
 
 The report stream may be held off for any time. Reports then wait in a FIFO of
 4 reports. A report that finds the FIFO full is dropped whole and REPORTS_LOST
@@ -329,7 +330,8 @@
    * - 0x000
      - ID
      - RO
-     - 31:24 0x48, 23:16 0x43, 15:8 ``LANES``, 7:0 revision (0x01 base)
+     - 31:24 0x48, 23:16 0x43, 15:8 ``LANES``, 7:0 revision (0x11 base after
+       metal fix 1, 0x01 before). Bits 7:4 count metal fixes
    * - 0x004
      - CTRL
      - RW
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -99,6 +99,10 @@
 ``M[d] >= M[d + 1]``. On a flat top the first lane of the top is taken. If no
 lane qualifies, the report has ``no_path`` set and carries the floor.
 
+A cell with a pass that overran has no earliest peak, whatever its sums hold,
+because some of the samples behind them had left the ring. Its report has
+``no_path`` set, like a cell in which no lane qualifies.
+
 Interpolation
 ~~~~~~~~~~~~~
 
@@ -771,6 +775,17 @@
 layers below V1, the clock tree, ports, pins, outline and the grid's upper
 layers, and the same setup and hold targets as the all-layer revisions.
 
+Metal fix 1 of release 1.2 changes only the metal layers of each revision's
+release 1.2 layout. A cell with a pass that overran reports no path (section
+Noise floor and earliest peak), and the revision field of ID reads 0x11 on the
+base and 0x12 on the multipath revision. The upper four bits of that field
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
