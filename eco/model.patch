diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-25 21:05:09.497430564 +0000
+++ b/model/README.rst	2026-12-25 21:16:17.833828559 +0000
@@ -23,6 +23,15 @@
 start or late bit would depend on the exact cycle in which the previous-start flag
 expires.
 
+The CONTROL register's mute is given to the model as a schedule rather than as posted
+writes, because its effect at the pins depends on the exact edge at which ``write_port``
+takes the write. ``run(..., mute=[(t, value), ...])`` loads bit 0 of each value at the edge
+that starts count t, and while it is 1 the output stage loads zeros, so the pairs from two
+edges after that one are silent. A case gives the same writes as CONTROL entries (op 5) at
+their take edges in its timed file, and the testbench posts each one at the ``pclk`` edge
+that makes ``write_port`` take it there. The take edges of a case lie a multiple of ten
+edges apart for that reason.
+
 The model's own checks compare the CORDIC, the step multiply and the rounding against
 floating point and run the start clamp through short sequences of fires and syncs::
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 21:05:09.497501076 +0000
+++ b/model/gen_cases.py	2026-12-25 21:16:23.821966630 +0000
@@ -9,8 +9,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import pgc_model as model  # noqa: E402
-from pgc_model import (Descriptor, MASK32, MIN_LEAD, OP_APB_WRITE, OP_END, OP_FIRE,  # noqa: E402
-                       OP_STATUS, OP_SYNC, STATUS_ADDR, STATUS_LATE, STATUS_SYNC_JUMP,
+from pgc_model import (Descriptor, MASK32, MIN_LEAD, OP_APB_WRITE, OP_CONTROL, OP_END,  # noqa: E402
+                       OP_FIRE, OP_STATUS, OP_SYNC, STATUS_ADDR, STATUS_LATE, STATUS_SYNC_JUMP,
                        STATUS_SYNC_SAME, STATUS_WRITE_IDLE, STICKY_CORE)
 
 CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
@@ -27,6 +27,13 @@
 APB_SPACING = 40
 MAX_PENDING = 6
 
+# The testbench posts a CONTROL write at the pclk edge three core edges before
+# the take edge that the case gives. pclk edges are ten core cycles apart, so the
+# take edges of a case lie a multiple of ten edges from each other. Each write is
+# followed by two CONTROL reads, and its transfers need the APB to themselves.
+PCLK_RATIO = 10
+CONTROL_SPACING = 70
+
 
 def step_phasor(freq):
     step = 32767 * cmath.exp(2j * cmath.pi * (freq & MASK32) / 2 ** 32)
@@ -52,6 +59,7 @@
         self.timed = [(0, OP_SYNC, first_sync & MASK32, 0)]
         self.syncs = [(0, first_sync & MASK32)]
         self.apb_timed = 0
+        self.controls = []
 
     # Setup writes
 
@@ -90,6 +98,14 @@
         self.timed.append((edge, OP_APB_WRITE, addr, data & MASK32))
         self.apb_timed += 1
 
+    def control(self, edge, data):
+        """CONTROL write that write_port takes at edge."""
+        self.timed.append((edge, OP_CONTROL, data & MASK32, 0))
+        self.controls.append((edge, data & MASK32))
+
+    def mute_schedule(self):
+        return [(self.now(edge), data) for edge, data in sorted(self.controls)]
+
     def clear_status(self, edge, bits=STICKY_CORE):
         self.apb_write(edge, STATUS_ADDR, bits)
 
@@ -124,7 +140,8 @@
 
 
 def run_all(case):
-    results = [model.run(case.setup, model_entries(case), latency) for latency in WRITE_LATENCIES]
+    results = [model.run(case.setup, model_entries(case), latency, mute=case.mute_schedule())
+               for latency in WRITE_LATENCIES]
     for result in results[1:]:
         if result.expect != results[0].expect:
             edge = next(k for k, (x, y) in enumerate(zip(result.expect, results[0].expect))
@@ -205,6 +222,42 @@
     return None
 
 
+def check_controls(case):
+    if not case.controls:
+        return
+    takes = sorted(edge for edge, _ in case.controls)
+    if any((k - takes[0]) % PCLK_RATIO for k in takes):
+        raise SystemExit("%s: CONTROL takes not a multiple of %d edges apart" % (case.name, PCLK_RATIO))
+    if takes[0] < CONTROL_SPACING:
+        raise SystemExit("%s: CONTROL take at %d too early" % (case.name, takes[0]))
+    # now() of a sync edge is the loaded time, not the count that write_port sees there
+    if set(takes) & {edge for edge, _ in case.syncs}:
+        raise SystemExit("%s: CONTROL take at a sync edge" % case.name)
+    apb_edges = [k for k, op, _, _ in case.timed if op in (OP_APB_WRITE, OP_STATUS)]
+    for take in takes:
+        if any(abs(other - take) < CONTROL_SPACING for other in takes + apb_edges if other != take):
+            raise SystemExit("%s: APB transfer within %d edges of the CONTROL take at %d"
+                             % (case.name, CONTROL_SPACING, take))
+
+
+def full_pair(word):
+    """Both markers and all four samples nonzero."""
+    return word >> 56 == 3 and all((word >> shift) & 0x3FFF for shift in (0, 14, 28, 42))
+
+
+def check_mute_edges(case, result):
+    """Pairs of a pulse next to a take must show the mute on both samples of both lanes.
+
+    Returns the number of pairs that the mute silenced."""
+    free = model.run(case.setup, model_entries(case))
+    for take, _ in case.controls:
+        for edge in (take + 1, take + 2):
+            if free.expect[edge] >> 56 and not full_pair(free.expect[edge]):
+                raise SystemExit("%s: pair at %d next to the CONTROL take at %d has a zero sample"
+                                 % (case.name, edge, take))
+    return sum(1 for word, seen in zip(free.expect, result.expect) if word != seen)
+
+
 def check_case(case, result):
     problem = fire_problem(result)
     if problem is not None:
@@ -213,10 +266,12 @@
 
 def write_case(case):
     check_apb_spacing(case)
+    check_controls(case)
     results = run_all(case)
     fill_status(case, results)
     result = results[WRITE_LATENCIES.index(30)]
     check_case(case, result)
+    muted = check_mute_edges(case, result) if case.controls else None
 
     path = os.path.join(CASE_DIR, case.name)
     with open(path + "_setup.hex", "w") as handle:
@@ -241,6 +296,8 @@
           "%5d marked pairs %2d queue entries %2d write stalls"
           % (case.name, case.end, len(case.setup), case.apb_timed, len(result.fires), played,
              late, active, max(result.queue_use.values()), stalls))
+    if muted is not None:
+        print("%-14s %5d pairs muted by %d CONTROL writes" % (case.name, muted, len(case.controls)))
     return result
 
 
@@ -617,7 +674,75 @@
     return case
 
 
-CASES = (workload, ramp, leads, sync, random_case, collide, after_reset, queue_spacing)
+def mute():
+    """CONTROL writes taken inside pulses, at their first and last pairs, in a train,
+    across the wrap of the count and across a backward sync.
+
+    A pulse fired with start edge s plays pair k at edge s + k, and a write taken
+    at edge t mutes or unmutes the pairs from edge t + 2 on.
+    """
+    rng = random.Random(83)
+    case = Case("mute", 2 ** 32 - 830)
+    lengths = (120, 16, 120, 4)
+    case.envelope(0, random_samples(rng, 2 * sum(lengths)))
+    word = 0
+    for index, length in enumerate(lengths):
+        case.descriptor(index, pulse(freq=rng.getrandbits(32), amplitude=rng.randint(0x6000, 0x7FFF),
+                                     phase=rng.getrandbits(16), env_start=word, env_length=length,
+                                     mark_i=1, mark_q=1))
+        word += length
+
+    def play(index, start, lead=30):
+        case.fire(start - lead, index, time=case.now(start))
+
+    # Muted and unmuted inside a long pulse, which still ends at its own last pair
+    play(0, 60)
+    case.control(100, 1)
+    case.control(170, 0xFFFFFFFE)
+
+    # Muted from pair 0 of one pulse, unmuted from pair 0 of the next
+    play(1, 242)
+    case.control(240, 1)
+    case.control(310, 0)
+    play(1, 312)
+
+    # Muted from the last pair of one pulse, unmuted from the last pair of the next
+    play(1, 367)
+    case.control(380, 0x80000001)
+    play(1, 437)
+    case.control(450, 0)
+
+    # Mute taken while idle and written again while muted, then bits 31:1 alone
+    play(2, 560)
+    case.control(520, 1)
+    case.control(590, 0x80000001)
+    case.control(660, 0)
+    play(1, 720)
+    case.control(730, 0xFFFFFFFE)
+
+    # Trains of pulses at 4-cycle spacing, muted and unmuted inside the train, with
+    # the count wrapping at edge 830
+    for start in range(780, 830, 4):
+        play(3, start, lead=MIN_LEAD)
+    case.control(800, 1)
+    for start in range(850, 900, 4):
+        play(3, start, lead=MIN_LEAD)
+    case.control(870, 0)
+
+    # The mute holds through a backward sync
+    case.control(940, 1)
+    case.sync(960, delta=-600)
+    play(1, 990)
+    case.control(1010, 0)
+    play(1, 1012)
+
+    case.clear_status(1)
+    case.check_status(1100, STICKY_CORE)
+    case.finish(1150)
+    return case
+
+
+CASES = (workload, ramp, leads, sync, random_case, collide, after_reset, queue_spacing, mute)
 
 
 def main():
diff -ruN a/model/pgc_model.py b/model/pgc_model.py
--- a/model/pgc_model.py	2026-12-25 21:05:09.497562601 +0000
+++ b/model/pgc_model.py	2026-12-25 21:05:37.191261375 +0000
@@ -20,6 +20,7 @@
 
 TABLE_BASE = 0x8000
 STATUS_ADDR = 0xC004
+CONTROL_ADDR = 0xC00C
 STATUS_WRITE_IDLE = 1 << 0
 STATUS_LATE = 1 << 1
 STATUS_SYNC_JUMP = 1 << 2
@@ -31,6 +32,7 @@
 OP_SYNC = 2
 OP_APB_WRITE = 3
 OP_STATUS = 4
+OP_CONTROL = 5
 
 MASK32 = 0xFFFFFFFF
 
@@ -146,6 +148,7 @@
         self.held_even = None
         self.held_table = [None, None, None]
         self.fifo = deque()
+        self.mute = 0
 
     def target(self, addr):
         if addr < TABLE_BASE and addr & 4:
@@ -180,6 +183,9 @@
             return 0
         if addr == STATUS_ADDR:
             return data & STICKY_CORE
+        if addr == CONTROL_ADDR:
+            self.mute = data & 1
+            return 0
         raise ModelError("write to 0x%04x has no effect on the core side" % addr)
 
     def post(self, arrival, addr, data):
@@ -404,7 +410,7 @@
     def active(self):
         return self.remaining != 0
 
-    def clock(self, flush, release, sums):
+    def clock(self, flush, release, sums, mute=0):
         if self.remaining:
             if sums is None:
                 raise ModelError("gate active without envelope or carrier data")
@@ -418,6 +424,8 @@
                         round_saturate(odd_q) if q_on else 0,
                         flags["mark_i"], flags["mark_q"])
             self.out_pulse = (self.fire_id, flags["env_length"] - self.remaining)
+            if mute:
+                self.out = (0, 0, 0, 0, 0, 0)
         else:
             self.out = (0, 0, 0, 0, 0, 0)
             self.out_pulse = None
@@ -478,7 +486,7 @@
 
 
 class Channel:
-    def __init__(self, setup, timed, write_latency=30, count_before=None):
+    def __init__(self, setup, timed, write_latency=30, count_before=None, mute=()):
         self.timed = sorted(timed, key=lambda entry: entry[0])
         if not self.timed or self.timed[0][:2] != (0, OP_SYNC):
             raise ModelError("the timed part must open with a sync at edge 0")
@@ -488,6 +496,9 @@
         self.end = ends[0]
         self.write_latency = write_latency
 
+        # CONTROL writes as (count, value), taken by write_port at the edge that starts that count
+        self.mute_schedule = deque(mute)
+
         first_sync = self.timed[0][2]
         if count_before is None:
             count_before = first_sync ^ 0x80000000
@@ -566,6 +577,7 @@
             push = None
 
         # Posted write from the FIFO head, waiting while its macro is read
+        mute = self.write_port.mute
         clear = 0
         head = self.write_port.head(cycle)
         if head is not None:
@@ -599,7 +611,7 @@
         envelope_in = self.reader.output()
         carrier_in = self.carrier.output()
         sums = self.mixer.output()
-        self.output_stage.clock(flush, gate_release, sums)
+        self.output_stage.clock(flush, gate_release, sums, mute)
         self.mixer.clock(envelope_in, carrier_in)
         self.carrier.clock(flush, car_release)
         self.reader.clock(flush, env_release, read_word, self.write_port.envelope)
@@ -614,6 +626,8 @@
         self.fire_unit.clock(fire, now, self.write_port.table, flush, clamped, expired)
         time_base.clock(sync)
         self.sticky = (self.sticky & ~clear) | events
+        if self.mute_schedule and (self.mute_schedule[0][0] & MASK32) == time_base.count:
+            self.write_port.mute = self.mute_schedule.popleft()[1] & 1
 
         # Pins launched by this edge
         i_pins = self.ddr_i.clock(lane_word(out[4], out[0]), lane_word(out[4], out[1]))
@@ -631,8 +645,8 @@
         return payload
 
 
-def run(setup, timed, write_latency=30, count_before=None):
-    return Channel(setup, timed, write_latency, count_before).run()
+def run(setup, timed, write_latency=30, count_before=None, mute=()):
+    return Channel(setup, timed, write_latency, count_before, mute).run()
 
 
 def count_at(syncs, edge):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 21:05:09.497614037 +0000
+++ b/model/test_model.py	2026-12-25 21:16:17.834370594 +0000
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Checks of the reference model's arithmetic and start clamp."""
+"""Checks of the reference model's arithmetic, start clamp and mute."""
 
 import cmath
 import math
@@ -107,9 +107,9 @@
 class Channel(unittest.TestCase):
     base = 0x40000000
 
-    def run_case(self, entries, end=200):
+    def run_case(self, entries, end=200, mute=()):
         timed = [(0, OP_SYNC, self.base, 0)] + entries + [(end, OP_END, 0, 0)]
-        return model.run(small_setup(), timed)
+        return model.run(small_setup(), timed, mute=mute)
 
     def test_first_pair_at_start(self):
         result = self.run_case([(10, OP_FIRE, 0, self.base + 10 + MIN_LEAD)])
@@ -172,5 +172,48 @@
         self.assertEqual(marked_edges(result), [40, 41, 42, 43])
 
 
+class Mute(unittest.TestCase):
+    base = Channel.base
+    run_case = Channel.run_case
+
+    def test_pairs_from_take_plus_two(self):
+        fire = [(10, OP_FIRE, 1, self.base + 40)]
+        free = self.run_case(fire)
+        self.assertEqual(marked_edges(free), list(range(40, 46)))
+
+        # Pairs 0 and 1 keep the old setting, pair 2 is the first muted one
+        muted = self.run_case(fire, mute=[(self.base + 40, 1)])
+        self.assertEqual(marked_edges(muted), [40, 41])
+        self.assertEqual(muted.expect[:42], free.expect[:42])
+        self.assertFalse(any(muted.expect[42:]))
+
+        # Unmuted from pair 4 on, with the values of its own timing
+        both = self.run_case(fire, mute=[(self.base + 40, 1), (self.base + 42, 0)])
+        self.assertEqual(marked_edges(both), [40, 41, 44, 45])
+        self.assertEqual(both.expect[44:], free.expect[44:])
+        self.assertEqual(both.fires[0]["fate"], "played")
+
+    def test_first_and_last_pair(self):
+        fire = [(10, OP_FIRE, 0, self.base + 40)]
+        self.assertEqual(marked_edges(self.run_case(fire, mute=[(self.base + 38, 1)])), [])
+        self.assertEqual(marked_edges(self.run_case(fire, mute=[(self.base + 41, 1)])), [40, 41, 42])
+        self.assertEqual(marked_edges(self.run_case(fire, mute=[(self.base + 20, 1), (self.base + 38, 0)])),
+                         [40, 41, 42, 43])
+        self.assertEqual(marked_edges(self.run_case(fire, mute=[(self.base + 20, 1), (self.base + 41, 0)])),
+                         [43])
+
+    def test_status_and_bits(self):
+        result = self.run_case([(10, OP_FIRE, 0, self.base + 10 + MIN_LEAD - 1)],
+                               mute=[(self.base + 5, 0xFFFFFFFE)])
+        self.assertEqual(marked_edges(result), [33, 34, 35, 36])
+        self.assertTrue(result.status[-1] & model.STATUS_LATE)
+
+        port = model.WritePort()
+        self.assertEqual(port.apply(model.CONTROL_ADDR, 0xFFFFFFFF), 0)
+        self.assertEqual(port.mute, 1)
+        self.assertEqual(port.apply(model.STATUS_ADDR, 0xFFFFFFFF), model.STICKY_CORE)
+        self.assertEqual(port.mute, 1)
+
+
 if __name__ == "__main__":
     unittest.main()
