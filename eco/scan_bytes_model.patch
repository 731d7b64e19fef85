--- a/model/pje_model.py
+++ b/model/pje_model.py
@@ -28,6 +28,8 @@
 DC_TABLE_ENTRIES = 12
 AC_TABLE_ENTRIES = 256
 NO_POSITION = 0xFFFF
+BEAT_BYTES = 8
+SCAN_BYTE_BITS = 20
 
 COMPONENT_NAMES = ("Y", "Cb", "Cr")
 
@@ -744,6 +746,53 @@
     return results
 
 
+# Bitstream output and SCAN_BYTES
+
+def output_beats(data):
+    """Beats of one encode pass as (bytes, keep, last), valid bytes low, and one empty beat for no byte."""
+    if not data:
+        return [(b"", 0, True)]
+    beats = []
+    for offset in range(0, len(data), BEAT_BYTES):
+        chunk = bytes(data[offset:offset + BEAT_BYTES])
+        beats.append((chunk, (1 << len(chunk)) - 1, offset + BEAT_BYTES >= len(data)))
+    return beats
+
+
+class ScanBytes:
+    """SCAN_BYTES: the bytes that the active or last encode pass has sent, stuffing and padding included."""
+
+    def __init__(self):
+        self.count = 0
+
+    def core_reset(self):
+        self.count = 0
+
+    def pass_start(self, encode):
+        # Only an encode pass clears the count; a counting pass leaves it
+        if encode:
+            self.count = 0
+
+    def beat(self, keep):
+        self.count = (self.count + bin(keep & 0xFF).count("1")) & ((1 << SCAN_BYTE_BITS) - 1)
+
+    def read(self):
+        return self.count
+
+
+def scan_bytes_after(results, register=None):
+    """SCAN_BYTES after each encode pass of a script, counted beat by beat."""
+    register = register or ScanBytes()
+    values = []
+    for result in results:
+        register.pass_start(encode=False)
+        register.pass_start(encode=True)
+        for _, keep, _ in output_beats(result.encode.data):
+            register.beat(keep)
+        values.append(register.read())
+    return values
+
+
 # Decoder view
 
 def reconstruct_coefficients(blocks, script):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -210,6 +210,73 @@
     assert model.counting_pass_cycles(image, AC_REFINE) == 610
 
 
+def play(register, data):
+    for _, keep, _ in model.output_beats(data):
+        register.beat(keep)
+    return register.read()
+
+
+def test_output_beats():
+    beats = model.output_beats(bytes(range(19)))
+    assert [(keep, last) for _, keep, last in beats] == [(0xFF, False), (0xFF, False), (0x07, True)]
+    assert b"".join(chunk for chunk, _, _ in beats) == bytes(range(19))
+    assert model.output_beats(b"") == [(b"", 0, True)]
+
+
+def test_scan_bytes_register():
+    register = model.ScanBytes()
+
+    # Stuffed zero bytes and the padding byte count: FF 00 FF 00 from one 0xFF code and a 1 bit
+    writer = model.BitWriter()
+    writer.put(0xFF, 8)
+    writer.put(0x1, 1)
+    writer.flush()
+    register.pass_start(encode=True)
+    assert play(register, bytes(writer.data)) == 4
+
+    # A counting pass leaves the count, an encode pass clears it, and so does the core reset
+    register.pass_start(encode=False)
+    assert register.read() == 4
+    register.pass_start(encode=True)
+    assert register.read() == 0
+    assert play(register, bytes(21)) == 21
+    register.core_reset()
+    assert register.read() == 0
+
+    # A scan with no byte: Cb DC first over zero DC values, with no code for size 0
+    image = [[0] * 64 for _ in range(model.BLOCKS)]
+    dc_tables = [[(0, 0)] * model.DC_TABLE_ENTRIES] * 2
+    result = model.run_pass(image, model.Scan(2, 0, 0, 0, 0), dc_tables, AC_TABLES)
+    assert result.data == b"" and result.code_errors == 80
+    register.pass_start(encode=True)
+    play(register, bytes(9))
+    register.pass_start(encode=True)
+    assert play(register, result.data) == 0
+
+
+def test_scan_bytes_of_a_script():
+    image = [[0] * 64 for _ in range(model.BLOCKS)]
+    for index in range(0, model.BLOCKS, 7):
+        image[index] = block({1: 5, 3: -2, 20: 255}, dc=index % 50 - 25)
+    script = [model.Scan(7, 0, 0, 0, 1), model.Scan(1, 1, 63, 0, 1), model.Scan(1, 1, 63, 1, 0),
+              model.Scan(7, 0, 0, 1, 0)]
+    results = model.run_script(image, script)
+    values = model.scan_bytes_after(results)
+    assert values == [len(result.encode.data) for result in results], values
+    assert all(value > 0 for value in values)
+
+
+def test_scan_bytes_width():
+    # Every AC coefficient of Y at 1023 with a 16-bit code of all ones: 26 bits each, every byte 0xFF
+    image = [[0] + [1023] * 63 for _ in range(model.BLOCKS)]
+    ac_tables = [[(0xFFFF, 16)] * 256] * 2
+    result = model.run_pass(image, model.Scan(1, 1, 63, 0, 0), DC_TABLES, ac_tables)
+    assert len(result.data) == 2 * 300 * 63 * 26 // 8 == 122850
+    register = model.ScanBytes()
+    register.pass_start(encode=True)
+    assert play(register, result.data) == 122850 < 1 << 17
+
+
 def main():
     tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
     passed = failed = 0
