--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -722,8 +722,9 @@
    * -
      -
      - [1]
-     - RO
-     - kept free (reads 0)
+     - RW1C
+     - stray ack: an ack of the current epoch named a transaction number with
+       no open transaction that sent invalidations (sticky)
    * -
      -
      - [2]
