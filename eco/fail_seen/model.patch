--- a/model/pdec_model/block.py
+++ b/model/pdec_model/block.py
@@ -28,6 +28,22 @@
     def ring_write(self, address, data):
         self.ring.write(address, data)
 
+    def core_reset(self):
+        # the ring keeps its copy of the status until the first capture after the reset
+        self.ring.hold_status()
+        self.status.clear()
+        self.lift = ldpc.LANES
+        self.pending = []
+        self.config = self.ring.snapshot()
+        self.resync = Resync(self.config)
+
+    def ring_reset(self):
+        self.ring.reset()
+
+    def stat_dec_read(self):
+        self.ring.read(ring.STAT_FREQ)
+        return self.ring.read(ring.STAT_DEC)
+
     def seq_start(self, lift, restore=False):
         if lift in ldpc.LIFTS:
             self.lift = lift
@@ -62,6 +78,7 @@
 
         self.status.iterations = result.iterations
         self.status.passed = result.passed
+        self.status.fail_seen |= not result.passed
         self.status.dec_count += 1
         words = result.words
         return [(int(result.passed), int(w == len(words) - 1), word) for w, word in enumerate(words)]
@@ -152,6 +169,8 @@
     trs: list = field(default_factory=list)
     bursts: list = field(default_factory=list)
     corrections: list = field(default_factory=list)
+    stat_dec: list = field(default_factory=list)
+    resets: list = field(default_factory=list)
     status: dict = field(default_factory=dict)
 
 
@@ -180,6 +199,47 @@
     return setup
 
 
+RESET_KINDS = {"core": 1, "ring": 2}
+
+
+def _check_resets(scenario, resets):
+    if not resets:
+        return
+    codewords = scenario.get("codeword", [])
+    if scenario.get("burst"):
+        raise ValueError("resets are modelled in cases without bursts")
+    writes = scenario.get("config", {}).get("ring", [])
+    if len({c["lift"] for c in codewords}) > 1 or any("max_iter" in c for c in codewords) or writes:
+        raise ValueError("a case with resets keeps one lifting size and the default configuration")
+    for item in resets:
+        if item.get("kind") not in RESET_KINDS or not 0 <= item.get("after", -1) <= len(codewords):
+            raise ValueError(f"reset {item}: kind core or ring, after 0 to {len(codewords)} codewords")
+        if item.get("race") and (item["kind"] != "core" or item["after"] == 0):
+            raise ValueError(f"reset {item}: only a core reset after a codeword can meet its last word")
+
+
+def _reset_at(block, case, resets, index, earlier, lift):
+    """Resets between codewords index - 1 and index, with STAT_DEC read right after each and once settled."""
+    for item in (r for r in resets if r["after"] == index):
+        if item["kind"] == "core":
+            block.core_reset()
+        else:
+            block.ring_reset()
+
+        # With race, codeword index - 1 leaves in the cycle in which rst_n falls. The reset withdraws
+        # the request of any word captured after it before the ring can sample it.
+        if item.get("race"):
+            block.ring.status_copy = earlier
+        first = block.stat_dec_read()
+        block.ring.capture()
+        settled = block.stat_dec_read()
+        case.resets.append((RESET_KINDS[item["kind"]], index, first, settled))
+
+        # the bench starts again after a core reset
+        if item["kind"] == "core":
+            block.seq_start(lift)
+
+
 def run(scenario):
     """Stimulus and expected results of one scenario (a parsed TOML document)."""
     case = Case()
@@ -202,8 +262,14 @@
     lift = codewords[0]["lift"] if codewords else block.lift
     block.seq_start(lift, settings.get("restore", False))
 
+    resets = scenario.get("reset", [])
+    _check_resets(scenario, resets)
+    earlier = block.status_registers()
+
     # the bench writes DEC_CFG and sends a start whenever lift or max_iter changes
     for index, item in enumerate(codewords):
+        _reset_at(block, case, resets, index, earlier, lift)
+        earlier = block.status_registers()
         changed = item.get("max_iter", max_iter) != max_iter
         if changed:
             max_iter = item["max_iter"]
@@ -219,6 +285,8 @@
             words = block.llr_beat(last, data)
         case.dec += words
         case.codewords.append((item["lift"], max_iter, block.status.iterations))
+        case.stat_dec.append(block.status_registers()[ring.STAT_DEC])
+    _reset_at(block, case, resets, len(codewords), earlier, lift)
 
     channel = Channel()
     sent = (0, 0)
--- a/model/pdec_model/ring.py
+++ b/model/pdec_model/ring.py
@@ -1,4 +1,4 @@
-from dataclasses import dataclass
+from dataclasses import dataclass, fields
 
 NODE = 0x50
 
@@ -61,14 +61,19 @@
     iterations: int = 0
     passed: bool = False
     len_err: bool = False
+    fail_seen: bool = False
     lift_err: bool = False
     dec_count: int = 0
     burst_count: int = 0
     abandon_count: int = 0
 
+    def clear(self):
+        for item in fields(self):
+            setattr(self, item.name, item.default)
+
     def registers(self):
         stat_dec = (self.iterations & 0x0F) | self.passed << 4 | self.len_err << 5
-        stat_dec |= self.lift_err << 7
+        stat_dec |= self.fail_seen << 6 | self.lift_err << 7
         return {
             STAT_FREQ: self.freq_out & 0xFF,
             STAT_FREQ + 1: (self.freq_out >> 8) & 0xFF,
@@ -85,10 +90,20 @@
     def __init__(self, status=None):
         self.status = status or Status()
         self.reset()
+        self.capture()
 
+    # status_copy is None while the ring's copy is within its age bound of the core's status
     def reset(self):
         self.registers = dict(DEFAULTS)
         self.shadow = {a: 0 for a in STATUS_ADDRESSES}
+        self.status_copy = dict(self.shadow)
+
+    def hold_status(self):
+        if self.status_copy is None:
+            self.status_copy = self.status.registers()
+
+    def capture(self):
+        self.status_copy = None
 
     def write(self, address, data):
         if address in MASKS:
@@ -98,7 +113,7 @@
         if address in self.registers:
             return self.registers[address]
         if address == STAT_FREQ:
-            self.shadow = self.status.registers()
+            self.shadow = self.status.registers() if self.status_copy is None else dict(self.status_copy)
         return self.shadow.get(address, 0)
 
     def frame(self, node, command, data):
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -9,12 +9,13 @@
 
 from pdec_model import block  # noqa: E402
 
-ORDER = ("cw", "llr", "dec", "trs", "corr", "ring", "stat", "bursts")
+ORDER = ("cw", "llr", "dec", "trs", "corr", "ring", "stat", "bursts", "reset")
 
 
 def lines(case):
     return {
-        "cw": [f"{lift:02x}{max_iter:02x}{iterations:02x}00" for lift, max_iter, iterations in case.codewords],
+        "cw": [f"{lift:02x}{max_iter:02x}{iterations:02x}{stat_dec:02x}"
+               for (lift, max_iter, iterations), stat_dec in zip(case.codewords, case.stat_dec)],
         "llr": [f"{last << 96 | data:025x}" for last, data in case.llr],
         "dec": [f"{passed << 33 | last << 32 | data:09x}" for passed, last, data in case.dec],
         "trs": [f"{first << 49 | last << 48 | data:013x}" for first, last, data in case.trs],
@@ -22,6 +23,7 @@
         "ring": [f"{address:02x}{data:02x}" for address, data in case.ring],
         "stat": [f"{address:02x}{value:02x}" for address, value in sorted(case.status.items())],
         "bursts": [f"{beats:04x}0000" for beats in case.bursts],
+        "reset": [f"{kind:02x}{after:02x}{first:02x}{settled:02x}" for kind, after, first, settled in case.resets],
     }
 
 
