diff -ru -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -212,6 +212,8 @@
     reference_map: int = 0
     beats: int = 0
     dependency: int = 0
+    ceiling_entries: int = 0
+    map_saturated: bool = False
 
     def register_words(self):
         job = self.kind | self.slot << 4 | self.ref_count << 8 | self.ref_index << 12
@@ -222,7 +224,8 @@
         planes = list(self.reference_planes) + [0] * (4 - len(self.reference_planes))
         return [job, geometry, self.lam, self.threshold, distance, self.pitch, self.current_plane,
                 *planes, self.records, self.own_map, self.reference_map, self.beats,
-                hub.field(self.dependency, 4, "dependency")]
+                hub.field(self.dependency, 4, "dependency") | int(self.map_saturated) << 8
+                | hub.field(self.ceiling_entries, 16, "entries at the ceiling") << 16]
 
 
 # Case builder
@@ -276,6 +279,28 @@
         self.set_map(frame, initial_map or [0] * frame.blocks)
         return frame
 
+    def add_map_frame(self, name, width, height, initial_map):
+        """A frame that only propagate jobs use: cost records and a propagate map, but no plane."""
+        records = self.allocate(width * height)
+        map_address = self.allocate(width * height)
+        frame = Frame(name, width, height, None, records, map_address)
+        self.initial_regions.append(Region(f"{name} propagate map", map_address, width * height))
+        self.set_map(frame, initial_map)
+        return frame
+
+    def set_records(self, frame, slot, references, records):
+        """Cost records that the host kept from a search outside the case."""
+        if frame.records in self.used:
+            raise ValueError(f"cost records of {frame.name} are set after a job used them")
+        if len(records) != frame.blocks:
+            raise ValueError(f"cost records of {frame.name} are malformed")
+        words = [record.pack() for record in records]
+        self.initial.write_words(frame.records, words)
+        self.memory.write_words(frame.records, words)
+        self.initial_regions.append(Region(f"{frame.name} cost records", frame.records, frame.blocks))
+        frame.slot = slot
+        frame.references = list(references)
+
     def set_map(self, frame, values):
         if frame.map in self.used:
             raise ValueError(f"map of {frame.name} is set after a job used it")
@@ -346,6 +371,9 @@
         reference_map = self.memory.read_words(reference.map, source.blocks)
         updated = self.engine.propagate(records, source_map, reference_map, ref_index,
                                         source.width, source.height)
+        saturation = self.engine.map_saturation(updated)
+        job.ceiling_entries = len(saturation.entries)
+        job.map_saturated = saturation.raised
         self.memory.write_words(reference.map, updated)
         self.blocks_propagated += source.blocks
         self.finish(job, hub.map_beats(updated, source.width),
@@ -386,13 +414,24 @@
                                                       f"case {self.name}: memory written by the jobs"))
 
     def jobs_text(self):
+        # Only cases with a map entry at the ceiling say more about the last word, so that the
+        # files of the others stay as release 1.2 wrote them.
+        last_word = "dependency"
+        if any(job.ceiling_entries for job in self.jobs):
+            last_word += " ([3:0], [8] map_saturated, [31:16] map entries at the ceiling)"
         lines = [HEADER,
                  f"// case {self.name}: job count, then 16 words a job: JOB GEOMETRY LAMBDA "
                  "KEEP_THRESHOLD REF_DISTANCE pitch current ref0 ref1 ref2 ref3 records own_map "
-                 "reference_map beats dependency",
+                 f"reference_map beats {last_word}",
                  f"{len(self.jobs):08x}"]
         for index, job in enumerate(self.jobs):
-            lines.append(f"// job {index}: {job.label}")
+            note = ""
+            if job.ceiling_entries:
+                entries = "entry" if job.ceiling_entries == 1 else "entries"
+                note = f"; {job.ceiling_entries} map {entries} at the ceiling"
+                if job.map_saturated:
+                    note += ", sets map_saturated"
+            lines.append(f"// job {index}: {job.label}{note}")
             lines.append(" ".join(f"{word:08x}" for word in job.register_words()))
         return "\n".join(lines) + "\n"
 
@@ -732,6 +771,206 @@
     return case
 
 
+# Map saturation (release 1.3)
+
+def amount_record(amount, dx, dy, ref_index):
+    """Cost record and source entry of a block that hands exactly amount to the reference map.
+
+    With a best cost of 0 the amount is P + I, so an intra cost above 1 carries amounts past the
+    largest source entry.
+    """
+    intra = max(1, amount - hub.MAP_MAX)
+    record = hub.CostRecord(intra=intra, best_cost=0, best_ref=ref_index, mv_x=dx, mv_y=dy,
+                            inter_valid=True)
+    return record, amount - intra
+
+
+def idle_record(rng, index, ref_index):
+    """Cost record and source entry of a block that adds nothing for ref_index, in four ways."""
+    dx = rng.choice(list(hub.SEARCH_DX))
+    dy = rng.choice(list(hub.SEARCH_DY))
+    way = index % 4
+    if way == 0:
+        return hub.CostRecord(intra=rng.randint(100, 5000)), rng.randint(0, hub.MAP_MAX)
+    if way == 1:
+        record = hub.CostRecord(intra=0, best_cost=0, best_ref=ref_index, mv_x=dx, mv_y=dy,
+                                inter_valid=True)
+        return record, hub.MAP_MAX
+    if way == 2:
+        intra = rng.randint(50, 400)
+        record = hub.CostRecord(intra=intra, best_cost=intra + rng.randint(0, 300), best_ref=ref_index,
+                                mv_x=dx, mv_y=dy, inter_valid=True)
+        return record, rng.randint(0, hub.MAP_MAX)
+    record = hub.CostRecord(intra=5000, best_cost=0, best_ref=(ref_index + 1) % 4, mv_x=dx, mv_y=dy,
+                            inter_valid=True)
+    return record, hub.MAP_MAX
+
+
+@dataclass
+class MapJob:
+    job: Job
+    loaded: list
+    updated: list
+    width: int
+
+    def ceiling(self):
+        return [(i % self.width, i // self.width) for i in hub.ceiling_entries(self.updated)]
+
+    def loaded_at_ceiling(self):
+        return [(i % self.width, i // self.width) for i, v in enumerate(self.loaded) if v == hub.MAP_MAX]
+
+
+def map_job(case, rng, name, slot, ref_index, width, height, loaded=None, moves=None, low=1 << 20):
+    """One propagate job whose source records the host kept from an earlier search.
+
+    loaded sets reference map entries by block, and the rest are drawn from 0 to low. moves gives
+    each block that adds to the map its (dx, dy, amount). The other blocks add nothing.
+    """
+    loaded = loaded or {}
+    moves = moves or {}
+    blocks = [(bx, by) for by in range(height) for bx in range(width)]
+    reference_map = [loaded[block] if block in loaded else rng.randint(0, low) for block in blocks]
+    records = []
+    sources = []
+    for index, block in enumerate(blocks):
+        if block in moves:
+            dx, dy, amount = moves[block]
+            record, source = amount_record(amount, dx, dy, ref_index)
+        else:
+            record, source = idle_record(rng, index, ref_index)
+        records.append(record)
+        sources.append(source)
+
+    source = case.add_map_frame(f"{name} source", width, height, sources)
+    target = case.add_map_frame(name, width, height, reference_map)
+    case.set_records(source, slot, [target] * 4, records)
+    updated = case.propagate(source, ref_index)
+    return MapJob(case.jobs[-1], reference_map, updated, width)
+
+
+MAP_PHASE_JOBS = 60
+
+
+def build_map_saturation():
+    rng = random.Random(1313)
+    top = hub.MAP_MAX
+    case = Case("map_saturation", 128, 0, 128)
+    jobs = {}
+
+    # Slot 5 is searched for its sums and decided on a map holding two ceiling entries, whose sum
+    # 2^25 - 1 shows 0xFF_FFFF in bits [23:0] of the decision's second beat.
+    motion = Motion(pans=[(0, 0)])
+    picture = moving_frames(rng, 4, 2, motion)[0]
+    decided = case.add_frame("decided", picture, 4, 2, [top, top, 1, 0, 0, 0, 0, 0])
+    case.search(decided, 5)
+
+    # Clamps in both row parities and on both entries of a map word. Blocks (4, 0) to (7, 0)
+    # hand their parts to entry (5, 0) one after another, which meets the ceiling exactly on
+    # the third. Blocks (2, 0) and (3, 0) alternate between the two entries of word 1, and
+    # (0, 1) and (1, 2) land on row 1 from either row. Entry (4, 2) clamps from 0 on one part.
+    jobs["clamp"] = map_job(case, rng, "clamp", 1, 0, 8, 4, loaded={
+        (0, 0): top - 5000, (2, 0): top - 100, (3, 0): top - 50, (5, 0): top - 3000,
+        (0, 1): top - 10, (1, 1): top - 1, (6, 1): top - 1, (7, 1): 0x7F_FFFF,
+        (4, 2): 0, (6, 2): top - 1000, (7, 2): top - 999,
+        (1, 3): top - 5, (3, 3): top - 100, (4, 3): top - 20, (5, 3): top - 20,
+    }, moves={
+        (0, 0): (0, 0, 1000), (1, 0): (-8, 0, 1000), (2, 0): (4, 0, 1000), (3, 0): (-4, 0, 1000),
+        (4, 0): (8, 0, 1000), (5, 0): (0, 0, 1000), (6, 0): (-8, 0, 1000), (7, 0): (-16, 0, 1000),
+        (0, 1): (4, 4, 640), (1, 1): (-8, 0, 700), (1, 2): (0, -8, 300),
+        (4, 2): (0, 0, top + 16000), (6, 2): (4, 0, 2000),
+        (2, 3): (-8, 0, 10), (4, 3): (0, 0, 30),
+    })
+    jobs["untouched"] = map_job(case, rng, "untouched", 2, 2, 4, 2,
+                                loaded={(1, 0): top, (3, 0): top - 1},
+                                moves={(0, 0): (0, 0, 5000), (2, 1): (4, 0, 640)})
+    jobs["exact"] = map_job(case, rng, "exact", 3, 1, 4, 2,
+                            loaded={(0, 0): top - 2, (3, 0): top - 1, (2, 1): top - 1},
+                            moves={(0, 0): (0, 0, 1), (1, 1): (8, 0, 1)})
+    jobs["none"] = map_job(case, rng, "none", 4, 3, 4, 2, loaded={
+        (0, 0): top - 1, (1, 0): top - 3, (2, 0): 0x7F_FFFF, (3, 0): 0xFE_FFFF,
+        (0, 1): 0xFF_FF7F, (1, 1): top - 1, (2, 1): 0xFF_FFF0,
+    }, moves={(1, 0): (0, 0, 2), (2, 1): (0, 0, 14)})
+    decision = case.decide(decided)
+
+    # Events over several mailbox rounds, then a job whose one event is its last beat.
+    many = rng.sample(range(128), 100)
+    jobs["many"] = map_job(case, rng, "many", 6, 0, 16, 8,
+                           loaded={(i % 16, i // 16): top for i in many},
+                           moves={(3, 2): (0, 0, 900)}, low=top - 1000)
+    jobs["last"] = map_job(case, rng, "last", 7, 1, 4, 2, loaded={(3, 1): top - 200, (2, 1): top - 1},
+                           moves={(3, 1): (0, 0, 500), (0, 0): (8, 0, 40)})
+
+    # The bench holds back this job's input while the propagation engine idles.
+    jobs["gated"] = map_job(case, rng, "gated", 8, 2, 4, 2,
+                            loaded={(0, 0): top - 1, (3, 1): top - 7},
+                            moves={(3, 1): (0, 0, 6), (1, 0): (4, 4, 64)})
+
+    # Every entry clamps. The bench holds back the last row's records, so rows 0 to 3 leave
+    # while it clears the bit again and again, and rows 4 and 5 after.
+    width, height = 128, 6
+    jobs["burst"] = map_job(case, rng, "burst", 9, 0, width, height,
+                            loaded={(bx, by): top - rng.randint(1, 60)
+                                    for by in range(height) for bx in range(width)},
+                            moves={(bx, by): (0, 0, 100) for by in range(height) for bx in range(width)})
+
+    # The bench resets the core while this job drains its rows, after row 0, and pushes it again.
+    case.engine.core_reset()
+    jobs["core_reset"] = map_job(case, rng, "core reset", 10, 3, 16, 4,
+                                 loaded={(bx, 0): top if bx % 2 else top - 30 for bx in range(16)},
+                                 moves={(bx, 0): (0, 0, 40) for bx in range(0, 16, 2)})
+
+    # The bench resets the register domain while rows 0 and 1 drain, and holds back the last
+    # row's records until the reset is over.
+    jobs["reg_reset"] = map_job(case, rng, "register reset", 11, 1, 16, 4,
+                                loaded={(bx, by): top - 8 * (bx % 3) for by in range(4) for bx in range(16)},
+                                moves={(bx, by): (0, 0, 20) for by in range(4) for bx in range(16)})
+
+    # The bench pushes these two with their input held back, so that they fill the queue while
+    # map_saturated is set, and then writes COMMAND until a write is refused for want of a credit.
+    jobs["credit_first"] = map_job(case, rng, "credit first", 13, 2, 4, 2)
+    jobs["credit_second"] = map_job(case, rng, "credit second", 14, 3, 4, 2)
+
+    # One event a job. The bench pushes job n at clk_reg cycle n mod 12 of a 12-cycle frame, and
+    # its event sits at beat n // 12, so the events meet every phase of a mailbox round of up to
+    # 12 cycles of clk_reg, the cycle in which the mailbox loads its snapshot among them.
+    phases = [map_job(case, rng, f"phase {n}", 12, n % 4, 16, 1, loaded={(n // 12, 0): top}, low=top - 1)
+              for n in range(MAP_PHASE_JOBS)]
+    require(all(len(job.ceiling()) == 1 for job in phases), "every phase job has one event")
+
+    check_map_saturation(jobs, decision)
+    return case
+
+
+def check_map_saturation(jobs, decision):
+    clamp = jobs["clamp"]
+    ceiling = clamp.ceiling()
+    require({y % 2 for _, y in ceiling} == {0, 1}, "clamps in both row parities")
+    require({x % 2 for x, _ in ceiling} == {0, 1}, "clamps on both entries of a map word")
+    require(not clamp.loaded_at_ceiling(), "every ceiling entry of the clamp job is reached by parts")
+    require((5, 0) in ceiling and clamp.loaded[5] + 3000 == hub.MAP_MAX,
+            "entry (5, 0) meets the ceiling exactly before its last part")
+    require(jobs["untouched"].ceiling() == [(1, 0)] == jobs["untouched"].loaded_at_ceiling(),
+            "the untouched job's one event is an entry loaded at the ceiling")
+    exact = jobs["exact"]
+    require(exact.ceiling() == [(2, 1)] and exact.loaded[6] == hub.MAP_MAX - 1,
+            "the exact job's one event is 2^24 - 2 plus 1")
+    for name in ("none", "gated", "credit_first", "credit_second"):
+        require(not jobs[name].ceiling() and not jobs[name].job.map_saturated,
+                f"the {name} job has no entry at the ceiling")
+    last = jobs["last"]
+    require(last.ceiling() == [(3, 1)] and last.job.map_saturated, "the last-beat job's one event is its last beat")
+    require(all(jobs[name].job.map_saturated for name in ("clamp", "untouched", "exact", "many", "burst",
+                                                           "core_reset", "reg_reset")),
+            "the saturating jobs set map_saturated")
+    burst = jobs["burst"]
+    require(len(burst.ceiling()) == 128 * 6 and not burst.loaded_at_ceiling(), "every burst entry clamps")
+    require(all(y == 0 for _, y in jobs["core_reset"].ceiling()) and len(jobs["core_reset"].ceiling()) == 16,
+            "the core-reset job's events are all in row 0")
+    require(len(jobs["reg_reset"].ceiling()) == 64, "every entry of the register-reset job is at the ceiling")
+    require(decision.propagate_sum & hub.MAP_MAX == hub.MAP_MAX and decision.propagate_sum > hub.MAP_MAX,
+            "the decision's second beat shows 0xFF_FFFF in bits [23:0]")
+
+
 def build_all():
     return [
         build_workload(),
@@ -744,6 +983,7 @@
         build_ties(),
         build_narrow(),
         build_slot_reuse(),
+        build_map_saturation(),
     ]
 
 
diff -ru -x __pycache__ a/model/hub_model.py b/model/hub_model.py
--- a/model/hub_model.py
+++ b/model/hub_model.py
@@ -9,6 +9,7 @@
 SEARCH_DX = range(-16, 16)
 SEARCH_DY = range(-8, 8)
 MAP_MAX = (1 << 24) - 1
+ROUND_CYCLES = 60
 NO_INTER_COST = 0x7FFF
 SUMS_WORDS = 64
 
@@ -272,6 +273,37 @@
     return updated
 
 
+# Map saturation interrupt
+
+def ceiling_entries(updated_map):
+    """Raster indices of the entries that leave the propagation engine at the ceiling."""
+    return [index for index, entry in enumerate(updated_map) if entry == MAP_MAX]
+
+
+def mailbox_cycle(pending, event, load):
+    """(bit 25 of the snapshot loaded in this cycle, None without a load; the pending flag after)."""
+    if load:
+        return pending or event, False
+    return None, pending or event
+
+
+def mailbox_snapshots(pending, events, loads):
+    """Bit 25 of every snapshot over cycles that each may bring an event and a snapshot load."""
+    bits = []
+    for event, load in zip(events, loads):
+        bit, pending = mailbox_cycle(pending, event, load)
+        if bit is not None:
+            bits.append(bit)
+    return bits, pending
+
+
+@dataclass(frozen=True)
+class MapSaturation:
+    entries: tuple
+    snapshots: tuple
+    raised: bool
+
+
 # Decision
 
 def order_references(words):
@@ -353,6 +385,10 @@
 
     def __init__(self):
         self.sums = [None] * SUMS_WORDS
+        self.pending = False
+
+    def core_reset(self):
+        self.pending = False
 
     def search(self, slot, current, references, distances, lam):
         if len(references) > 4 or len(distances) < len(references):
@@ -365,6 +401,16 @@
     def propagate(self, records, source_map, reference_map, ref_index, width, height):
         return propagate_frame(records, source_map, reference_map, ref_index, width, height)
 
+    def map_saturation(self, updated_map):
+        """Events of one propagate job's map, one beat a cycle, through snapshots loaded at least
+        every ROUND_CYCLES cycles and once more after the job, and whether the captures raise
+        map_saturated."""
+        entries = tuple(ceiling_entries(updated_map))
+        events = [entry == MAP_MAX for entry in updated_map] + [False]
+        loads = [(n + 1) % ROUND_CYCLES == 0 for n in range(len(updated_map))] + [True]
+        bits, self.pending = mailbox_snapshots(self.pending, events, loads)
+        return MapSaturation(entries, tuple(bits), any(bits))
+
     def slot_words(self, slot):
         packed = self.sums[4 * slot:4 * slot + 4]
         if None in packed:
diff -ru -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -85,6 +85,47 @@
 check("small propagate, reference 1", hub.propagate_frame(records, source, reference, 1, 2, 2),
       [5841, 0, 0, 0xFFFFF0])
 
+# Map saturation events (Hubnerite-LA interface, Map saturation interrupt). In the small
+# propagate above only entry (1, 1) leaves at the ceiling, by the clamp.
+check("clamped entry", hub.ceiling_entries([7, 0, 149, 0xFFFFFF]), [3])
+check("no entry at the ceiling", hub.ceiling_entries([0xFFFFFE, 0x7FFFFF, 0xFEFFFF, 0]), [])
+
+# 2^24 - 2 plus a part of 1 reaches the ceiling exactly. Block (0, 0) has I = 1, E = 0 and
+# P = 0, so amount = floor(1 * 1 / 1) = 1, one part of weight 64 onto (1, 0) by vector (8, 0).
+records = [hub.CostRecord(intra=1, best_cost=0, best_ref=0, mv_x=8, mv_y=0, inter_valid=True),
+           hub.CostRecord(intra=900)]
+updated = hub.propagate_frame(records, [0, 0], [5, 0xFFFFFE], 0, 2, 1)
+check("exact ceiling", updated, [5, 0xFFFFFF])
+check("exact ceiling event", hub.ceiling_entries(updated), [1])
+
+# An entry loaded at the ceiling and left untouched is an event too.
+updated = hub.propagate_frame([hub.CostRecord(intra=900)] * 2, [0, 0], [0xFFFFFF, 0xFFFFFE], 0, 2, 1)
+check("untouched ceiling event", hub.ceiling_entries(updated), [0])
+
+# The pending flag: an event goes into the next snapshot, or into the snapshot loaded in its
+# own cycle, and into no other.
+check("event before a load", hub.mailbox_snapshots(False, [True, False, False], [False, False, True]),
+      ([True], False))
+check("event in the load cycle", hub.mailbox_snapshots(False, [False, True], [False, True]), ([True], False))
+check("event after a load", hub.mailbox_snapshots(False, [True, True, False], [True, False, True]),
+      ([True, True], False))
+check("one snapshot an event", hub.mailbox_snapshots(False, [True, False, False, False], [True, False, True, False]),
+      ([True, False], False))
+check("pending until the next load", hub.mailbox_snapshots(False, [True, False], [False, False]), ([], True))
+check("pending from before", hub.mailbox_snapshots(True, [False, False], [False, True]), ([True], False))
+check("no events", hub.mailbox_snapshots(False, [False] * 4, [True, False, True, True]), ([False] * 3, False))
+
+# A job's events raise map_saturated through its snapshots; a core reset drops the flag.
+engine = hub.Engine()
+first = engine.map_saturation([hub.MAP_MAX] * 127 + [0])
+check("engine, 127 events", (len(first.entries), first.raised, len(first.snapshots)), (127, True, 3))
+second = engine.map_saturation([0, 0xFFFFFE])
+check("engine, no event", (second.entries, second.raised, engine.pending), ((), False, False))
+engine.pending = True
+engine.core_reset()
+third = engine.map_saturation([0xFFFFFE, 0])
+check("engine, reset drops the flag", third.raised, False)
+
 # Cost record: intra 31, best_cost 100, best_ref 2, vector (-3, 5), inter_valid.
 # 31 | 100 << 14 | 2 << 29 | 61 << 31 | 5 << 37 | 1 << 42
 # = 0x1F + 0x190000 + 0x40000000 + 0x1E80000000 + 0xA000000000 + 0x40000000000
