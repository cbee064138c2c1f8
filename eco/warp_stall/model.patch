--- a/model/hsw_reference.py
+++ b/model/hsw_reference.py
@@ -23,7 +23,7 @@
 
 # Register map: address, name, reset value, writable bits, bits compared on read, domain
 REGISTERS = [
-    (0x0000, "ID", 0x48535701, 0x00000000, 0xFFFFFFFF, "reg"),
+    (0x0000, "ID", 0x48535702, 0x00000000, 0xFFFFFFFF, "reg"),
     (0x0004, "THRESHOLD", 32, 0x0000003F, 0xFFFFFFFF, "reg"),
     (0x0008, "TIMEOUT", 1024, 0x0000FFFF, 0xFFFFFFFF, "reg"),
     (0x000C, "CONFIG_STATUS", 0, 0x00000000, 0x00000000, "reg"),
@@ -34,8 +34,9 @@
     (0x0020, "FULL_LAUNCHES", 0, 0x00000000, 0xFFFFFFFF, "core"),
     (0x0024, "STALL_CYCLES", 0, 0x00000000, 0xFFFFFFFF, "core"),
     (0x0028, "WINDOW_STATUS", 0, 0x00000000, 0x00001FFF, "core"),
+    (0x002C, "WARP_STALL_CYCLES", 0, 0x00000000, 0xFFFFFFFF, "core"),
 ]
-UNMAPPED_ADDRESSES = [0x002C, 0x0030, 0x0040, 0x0100, 0x1000, 0x8000, 0xFFFC]
+UNMAPPED_ADDRESSES = [0x0030, 0x0040, 0x0100, 0x1000, 0x8000, 0xFFFC]
 
 # A timeout this long never fires inside a directed run
 NEVER = 10000
@@ -313,13 +314,16 @@
     if before != 16 or any(reason != REASON_FULL for _, _, reason in warps[:before]):
         failures.append(f"full window on occupancy: {before} warps before release")
 
-    # Register map: masks, unmapped addresses, low address bits
+    # Register map: masks, read-only and unmapped addresses, low address bits
     registers = RegisterFile()
     registers.write(0x0004, 0xFFFFFFFF)
     registers.write(0x0001, 0x1234)
     registers.write(0x002C, 0x55)
-    if registers.read(0x0006) != 0x3F or registers.read(0x0000) != 0x48535701 or registers.read(0x002C) != 0:
+    registers.write(0x0030, 0x55)
+    if registers.read(0x0006) != 0x3F or registers.read(0x0000) != 0x48535702 or registers.read(0x002C) != 0:
         failures.append("register map")
+    if registers.read(0x0030) != 0:
+        failures.append("unmapped address")
     return failures
 
 
