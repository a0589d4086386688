--- a/model/fdl_model.py
+++ b/model/fdl_model.py
@@ -1,5 +1,6 @@
 CONDUCTORS = 6
 ENDS = 2
+BEATS = 4
 PROPAGATION_TAPS = 144
 ADMITTANCE_TAPS = 24
 WORDS = 1008
@@ -8,6 +9,7 @@
 VOLTAGE_RING = 32
 TAU_MIN = 2
 TAU_MAX = 320
+TAU_RESET = 2
 
 SAMPLE_BITS = 24
 TAP_BITS = 18
@@ -16,6 +18,15 @@
 PROPAGATION = "propagation"
 ADMITTANCE = "admittance"
 
+# REGISTERS
+ID_OFFSET = 0x0000
+STEPS_OFFSET = 0x000C
+DROPS_OFFSET = 0x0028
+ID_MARK = 0x4644
+REVISION = 0x02
+DROPS_MAX = 0xFFFF
+ERROR = 1
+
 
 # FIXED POINT
 
@@ -118,6 +129,8 @@
 
     def start(self):
         self.steps = 0
+        self.drops = 0
+        self.held = []
         self.waves = [[[0] * WAVE_RING for _ in range(CONDUCTORS)] for _ in range(ENDS)]
         self.voltages = [[[0] * VOLTAGE_RING for _ in range(CONDUCTORS)] for _ in range(ENDS)]
         self.incident_banks = [[[0] * CONDUCTORS for _ in range(ENDS)] for _ in range(2)]
@@ -126,6 +139,60 @@
     def clear_flags(self):
         self.acc_ovf = False
         self.sat = False
+        self.frame_err = False
+
+    def reset(self):
+        """Core reset rst_n, which clears what a run start does, the flags and DROPS, and sets the delays to 2.
+
+        The unit keeps its history memories through rst_n, but the run start that must come before the next
+        step clears them, so the model clears them here too. The AHB reset hresetn changes nothing that the
+        model holds.
+        """
+        self.tau = [TAU_RESET] * CONDUCTORS
+        self.clear_flags()
+        self.start()
+
+    # solver link
+
+    def receive(self, beat, last):
+        """Take one ingress beat, a 144-bit integer, with its sol_in_last.
+
+        Return (h[A](n+1), h[B](n+1)) when the beat completes a step, and None otherwise. A malformed step is
+        dropped together with the beats held before it, and the next beat is beat 0.
+        """
+        self.held.append(beat)
+        final = len(self.held) == BEATS
+        if bool(last) != final:
+            self.held = []
+            self.drop()
+            return None
+        if not final:
+            return None
+        beats = [unpack_beat(held) for held in self.held]
+        self.held = []
+        return self.step(*beats)
+
+    def drop(self):
+        """A malformed step sets FRAME_ERR and adds one to DROPS, whether the flag was set or not."""
+        self.frame_err = True
+        self.drops = min(self.drops + 1, DROPS_MAX)
+
+    # read-only registers
+
+    def read_register(self, offset):
+        """Value read from ID, STEPS or DROPS."""
+        if offset == ID_OFFSET:
+            return ID_MARK << 16 | REVISION << 8 | self.groups
+        if offset == STEPS_OFFSET:
+            return self.steps & 0xFFFFFFFF
+        if offset == DROPS_OFFSET:
+            return self.drops
+        raise ValueError(f"offset {offset:#06x} is not ID, STEPS or DROPS")
+
+    def write_register(self, offset, data):
+        """Response to a write of ID, STEPS or DROPS, which is refused and changes nothing."""
+        self.read_register(offset)
+        return ERROR
 
     # registers and taps
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,8 +7,8 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 import gen_cases
-from fdl_model import (ADMITTANCE, PROPAGATION, WORDS, FdlModel, round16, round17, tap_of_offset,
-                       tap_of_word, window_offset, word_of_tap)
+from fdl_model import (ADMITTANCE, DROPS_MAX, DROPS_OFFSET, ERROR, ID_OFFSET, PROPAGATION, STEPS_OFFSET, WORDS,
+                       FdlModel, pack_beat, round16, round17, tap_of_offset, tap_of_word, window_offset, word_of_tap)
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -47,6 +47,17 @@
     return found
 
 
+def send_malformed(model, kind, beat=0):
+    """Send beats 0 to kind with sol_in_last on beat kind, or four beats without it for kind 3."""
+    for index in range(kind + 1):
+        model.receive(beat, index == kind and kind < 3)
+
+
+def send_step(model, beats):
+    results = [model.receive(pack_beat(values), index == 3) for index, values in enumerate(beats)]
+    return results[-1]
+
+
 def run_r1(model):
     steps = gen_cases.setup_r1(model)
     waves = []
@@ -132,6 +143,78 @@
         self.assertEqual(results[1], results[2])
 
 
+class DroppedStepTest(unittest.TestCase):
+    def test_each_kind_counts_once(self):
+        model = FdlModel()
+        for kind in range(4):
+            send_malformed(model, kind)
+            self.assertEqual(model.drops, kind + 1)
+            self.assertTrue(model.frame_err)
+            self.assertEqual(model.held, [])
+        self.assertEqual(model.steps, 0)
+
+    def test_counts_with_flag_set(self):
+        model = FdlModel()
+        send_malformed(model, 0)
+        send_malformed(model, 3)
+        self.assertEqual(model.drops, 2)
+        model.clear_flags()
+        self.assertFalse(model.frame_err)
+        self.assertEqual(model.drops, 2)
+        send_malformed(model, 1)
+        self.assertEqual(model.drops, 3)
+
+    def test_dropped_steps_change_no_result(self):
+        clean = FdlModel()
+        clean_currents = [clean.step(*beats) for beats in gen_cases.setup_r1(clean)]
+        model = FdlModel()
+        currents = []
+        for step, beats in enumerate(gen_cases.setup_r1(model)):
+            send_malformed(model, step % 4, pack_beat([step + 1] * 6))
+            currents.append(send_step(model, beats))
+        self.assertEqual(currents, clean_currents)
+        self.assertEqual(model.steps, len(clean_currents))
+        self.assertEqual(model.drops, len(clean_currents))
+
+    def test_count_holds_at_limit(self):
+        model = FdlModel()
+        for _ in range(DROPS_MAX - 1):
+            model.receive(0, True)
+        self.assertEqual(model.read_register(DROPS_OFFSET), 0xFFFE)
+        model.receive(0, True)
+        self.assertEqual(model.read_register(DROPS_OFFSET), 0xFFFF)
+        for kind in range(4):
+            send_malformed(model, kind)
+        self.assertEqual(model.read_register(DROPS_OFFSET), 0xFFFF)
+
+    def test_clears(self):
+        model = FdlModel()
+        send_malformed(model, 2)
+        self.assertEqual(model.write_register(DROPS_OFFSET, 0), ERROR)
+        self.assertEqual(model.read_register(DROPS_OFFSET), 1)
+        model.start()
+        self.assertEqual(model.read_register(DROPS_OFFSET), 0)
+        send_malformed(model, 0)
+        model.set_tau(4, 9)
+        model.reset()
+        self.assertEqual(model.read_register(DROPS_OFFSET), 0)
+        self.assertFalse(model.frame_err)
+        self.assertEqual(model.tau[4], 2)
+
+    def test_read_only_words(self):
+        self.assertEqual(FdlModel(2).read_register(ID_OFFSET), 0x46440202)
+        self.assertEqual(FdlModel(3).read_register(ID_OFFSET), 0x46440203)
+        model = FdlModel()
+        send_step(model, ([1] * 6, [2] * 6, [3] * 6, [4] * 6))
+        for offset in (ID_OFFSET, STEPS_OFFSET, DROPS_OFFSET):
+            before = model.read_register(offset)
+            self.assertEqual(model.write_register(offset, 0xFFFFFFFF), ERROR)
+            self.assertEqual(model.read_register(offset), before)
+        self.assertEqual(model.read_register(STEPS_OFFSET), 1)
+        with self.assertRaises(ValueError):
+            model.read_register(0x002C)
+
+
 class CaseFileTest(unittest.TestCase):
     def test_files_match_model(self):
         for name in gen_cases.CASES:
--- a/model/README.rst
+++ b/model/README.rst
@@ -1,7 +1,7 @@
 Reference model
 ===============
 
-The reference model computes the history currents of the line unit bit for bit, one solver step at a time. ``FdlModel`` in ``fdl_model.py`` holds the taps 2H and Y as 18-bit signed integers, the six travel delays and the history of both ends. ``step(v_a, i_a, v_b, i_b)`` takes the four ingress beats of step n as lists of six integers and returns h[A](n+1) and h[B](n+1). The sticky flags are kept in ``acc_ovf`` and ``sat``, and ``start()`` clears the history and both incident-wave banks as a run start does.
+The reference model computes the history currents of the line unit bit for bit, one solver step at a time. ``FdlModel`` in ``fdl_model.py`` holds the taps 2H and Y as 18-bit signed integers, the six travel delays and the history of both ends. ``step(v_a, i_a, v_b, i_b)`` takes the four ingress beats of step n as lists of six integers and returns h[A](n+1) and h[B](n+1). The sticky flags are kept in ``acc_ovf``, ``sat`` and ``frame_err``, and ``start()`` clears the history and both incident-wave banks as a run start does.
 
 Arithmetic
 ----------
@@ -17,6 +17,15 @@
 
 ``bulk()`` runs the part of step n that needs no new samples, as the unit does before beat 3, and ``step()`` calls it when it has not yet run. The unit runs the next bulk right after the last step, and that bulk can set a flag before the testbench reads STATUS. To avoid a result that depends on when STATUS is read, the generator refuses a case whose flags that bulk would change.
 
+Solver link and dropped steps
+-----------------------------
+
+``receive(beat, last)`` takes one ingress beat as a 144-bit integer with its ``sol_in_last``, counts the beats of a step as the unit does, and returns the history currents when a well-formed beat 3 completes a step. A step is malformed when ``sol_in_last`` is high on beat 0, 1 or 2, or low on beat 3. It is then dropped with the beats held before it, the next beat is beat 0, and ``drop()`` sets ``frame_err`` and adds one to ``drops``. The count grows whether ``frame_err`` is set already or not, and holds at ``DROPS_MAX`` (0xFFFF). A dropped step leaves the history and the finished bulk as they were, so the next well-formed step is computed as if the dropped one had never been sent.
+
+``start()`` clears ``drops`` and the held beats with the history, as a run start does. ``reset()`` stands for the core reset ``rst_n``. It also clears the flags and sets the delays back to 2. ``clear_flags()`` clears ``frame_err`` but not the count, and the model holds nothing that the AHB reset ``hresetn`` clears.
+
+``read_register(offset)`` returns the read-only words ID, STEPS and DROPS (offset 0x0028), with revision 0x02 in bits [15:8] of ID. ``write_register(offset, data)`` returns ``ERROR`` for these words and changes nothing.
+
 Coefficient window
 ------------------
 
@@ -44,4 +53,4 @@
 
 The saturate case needs 24 steps. In step n a lane at GROUPS = 2 adds at most 6n + 3 products that are not zero, each at most 2^40 in magnitude, so no accumulator can leave the 48-bit range before step 21. In this case the end-A lanes wrap in step 21 and h[A] changes from negative to positive full scale.
 
-The self-checks cover the window layout at every GROUPS value, round half up on ties, the incident-wave banks in the R1 set-up, and the accumulator wrap against an exact sum and against GROUPS = 1. They also run every case again and compare the result line by line with the files in ``tests/cases``, so a case that is stale or missing fails. The same comparison is run on a model that truncates instead of rounding and on a missing case folder, and it must report differences for both.
+The self-checks cover the window layout at every GROUPS value, round half up on ties, the incident-wave banks in the R1 set-up, and the accumulator wrap against an exact sum and against GROUPS = 1. The dropped-step checks send each kind of malformed step, send them with ``frame_err`` set, interleave them with the R1 steps and compare the currents with a clean run, take the count past 0xFFFF, and clear it by a run start and by ``reset()`` but not by a write or by ``clear_flags()``. They also run every case again and compare the result line by line with the files in ``tests/cases``, so a case that is stale or missing fails. The same comparison is run on a model that truncates instead of rounding and on a missing case folder, and it must report differences for both.
