--- a/model/pje_model.py
+++ b/model/pje_model.py
@@ -30,6 +30,7 @@
 NO_POSITION = 0xFFFF
 BEAT_BYTES = 8
 SCAN_BYTE_BITS = 20
+STATUS_OUT_STALL = 23
 
 COMPONENT_NAMES = ("Y", "Cb", "Cr")
 
@@ -793,6 +794,38 @@
     return values
 
 
+# STATUS.OUT_STALL
+
+class OutStall:
+    """STATUS.OUT_STALL, one clk edge at a time. The model sends beats without timing, so the caller gives
+    the handshake that it sees at the output."""
+
+    def __init__(self):
+        self.value = 0
+
+    def core_reset(self):
+        self.value = 0
+
+    def edge(self, tvalid, tready, status_write=None):
+        """One clk edge, with the STATUS write that the core performs at it, if any."""
+        clear = status_write is not None and (status_write >> STATUS_OUT_STALL) & 1
+        held = 1 if tvalid and not tready else 0
+        # An event wins over a clear at the same edge
+        self.value = (self.value & (0 if clear else 1)) | held
+        return self.value
+
+    def read(self):
+        return self.value << STATUS_OUT_STALL
+
+
+def out_stall_after(edges, register=None):
+    """STATUS.OUT_STALL after a trace of (tvalid, tready, status_write) edges."""
+    register = register or OutStall()
+    for tvalid, tready, status_write in edges:
+        register.edge(tvalid, tready, status_write)
+    return register.read()
+
+
 # Decoder view
 
 def reconstruct_coefficients(blocks, script):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -277,6 +277,33 @@
     assert play(register, result.data) == 122850 < 1 << 17
 
 
+def test_out_stall_register():
+    bit = 1 << model.STATUS_OUT_STALL
+    register = model.OutStall()
+
+    # Beats taken at once, or no beat offered, leave it clear
+    assert model.out_stall_after([(1, 1, None), (0, 0, None), (0, 1, None)] * 4, register) == 0
+
+    # One held cycle sets it, and it stays through ready cycles and writes that leave bit 23 at 0
+    assert model.out_stall_after([(1, 1, None), (1, 0, None), (1, 1, None)], register) == bit
+    assert model.out_stall_after([(0, 1, 0), (0, 1, 0xFFFFFFFF & ~bit), (0, 1, 1 << 20)], register) == bit
+
+    # Writing 1 clears it, alone or with the other sticky bits
+    assert model.out_stall_after([(0, 1, bit)], register) == 0
+    model.out_stall_after([(1, 0, None)] * 30, register)
+    assert model.out_stall_after([(1, 1, 0x00FF0000)], register) == 0
+
+    # A held cycle at the clearing edge wins, one edge earlier is cleared, one edge later sets it again
+    model.out_stall_after([(1, 0, None)], register)
+    assert model.out_stall_after([(1, 0, bit), (0, 1, None)], register) == bit
+    assert model.out_stall_after([(1, 0, None), (1, 1, bit), (0, 1, None)], register) == 0
+    assert model.out_stall_after([(1, 1, bit), (1, 0, None)], register) == bit
+
+    # Only the core reset clears it otherwise
+    register.core_reset()
+    assert register.read() == 0
+
+
 def main():
     tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
     passed = failed = 0
