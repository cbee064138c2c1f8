--- a/tests/cases/registers.hex
+++ b/tests/cases/registers.hex
@@ -2,7 +2,7 @@
 // registers: count, then address, reset value, writable bits, compared bits, core domain
 00000012
 00000000
-48535701
+48535702
 00000000
 ffffffff
 00000000
@@ -60,7 +60,7 @@
 00000000
 00000000
 ffffffff
-00000000
+00000001
 00000030
 00000000
 00000000
