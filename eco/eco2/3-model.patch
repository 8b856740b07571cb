diff --git a/model/belitung_model/schedule.py b/model/belitung_model/schedule.py
index ab8c238..16eab3a 100644
--- a/model/belitung_model/schedule.py
+++ b/model/belitung_model/schedule.py
@@ -126,6 +126,7 @@ class Commit:
     taken: object = None
     first_block: object = None
     dropped: object = None
+    replaced: object = None
 
 
 @dataclass
@@ -144,6 +145,25 @@ def sums_cycle(start):
             + timing.SUMS_STAGES)
 
 
+def longest_copy_wait():
+    """Longest wait of a copy outside a core reset and before the drop state.
+
+    A ready shadow is replaced at once, so only a request that meets a take waits, until the
+    sums word of the taking block is back. That is longest in row 3.
+    """
+    return sums_cycle(Start(0, 3, 3, 0)) + 1
+
+
+def ack_edges(wait):
+    """cfg_clk edges from the one that registers a COMMIT write to the one that raises cfg_ack.
+
+    The request is in the core at most 3 ns after its edge and the acknowledge rises at the end
+    of the copy cycle. It then crosses two cfg_clk stages, one edge more if the first one
+    resolves late, and the port raises cfg_ack at the next edge.
+    """
+    return -(-(timing.REQUEST_CROSSING + wait) // timing.CFG_CYCLES) + timing.ACKNOWLEDGE_EDGES
+
+
 def last_start(timeline):
     """Cycle of the last stored block's start after an overflow, else None."""
     if timeline.overflow_cycle is None:
@@ -155,7 +175,8 @@ class Commits:
     """Commit rules at the core over one core reset period: shadow, standby bank and flags.
 
     Requests are the cycles in which a commit request reaches the core, in the order of the
-    register port. The special case of a commit before block 0 starts is left out.
+    register port. The special case of a commit before block 0 starts is left out, so a block
+    has always been seen when a later commit finds a ready shadow and replaces it.
     """
 
     def __init__(self, timeline, requests, ready=READY_CYCLES):
@@ -190,12 +211,16 @@ class Commits:
                 waiting = None
                 continue
 
-            # copy
-            if next_request < len(self.commits) and not taken_now and waiting is None:
+            # copy, or replacement of a ready shadow
+            if next_request < len(self.commits) and not taken_now:
                 pending = self.commits[next_request]
-                if pending.request <= cycle and (drained or cycle > standby_busy_until):
+                free = waiting is None and (drained or cycle > standby_busy_until)
+                replace = waiting is not None and not drained and waiting.copy + ready <= cycle
+                if pending.request <= cycle and (free or replace):
                     pending.copy = cycle
                     next_request += 1
+                    if replace:
+                        waiting.replaced = cycle
                     if drained:
                         pending.dropped = cycle
                     else:
@@ -204,7 +229,8 @@ class Commits:
     def status(self, cycle):
         """STATUS and COMMIT_BLOCK as a snapshot copied in this cycle shows them."""
         busy = any(entry.copy is not None and entry.copy < cycle
-                   and not any(end is not None and end < cycle for end in (entry.taken, entry.dropped))
+                   and not any(end is not None and end < cycle
+                               for end in (entry.taken, entry.dropped, entry.replaced))
                    for entry in self.commits)
         dropped = any(entry.dropped is not None and entry.dropped < cycle for entry in self.commits)
         taken = [entry.first_block for entry in self.commits
diff --git a/model/belitung_model/timing.py b/model/belitung_model/timing.py
index 079d9d5..ce4d4ce 100644
--- a/model/belitung_model/timing.py
+++ b/model/belitung_model/timing.py
@@ -28,6 +28,12 @@ ENGINE_PRECOMPUTE = 11
 SET_SEND_DELAY = 3
 BROADCAST_STAGES = 1
 
+# Register port at 100 MHz: core cycles per cfg_clk cycle, core cycles from the registering
+# edge until the acknowledge of a copy at once has risen, and cfg_clk edges from there to cfg_ack
+CFG_CYCLES = 10
+REQUEST_CROSSING = 4
+ACKNOWLEDGE_EDGES = 3
+
 # Derived from the values above by the tests
 D = 13
 FULL_RATE_OVERFLOW_CYCLE = 4610
diff --git a/tests/model/test_replace.py b/tests/model/test_replace.py
new file mode 100644
index 0000000..d2cdc8e
--- /dev/null
+++ b/tests/model/test_replace.py
@@ -0,0 +1,181 @@
+from dataclasses import replace
+from pathlib import Path
+import re
+
+import pytest
+
+from belitung_model import channel, engine, schedule, timing, top
+
+ROOT = Path(__file__).resolve().parents[2]
+LAST = timing.FULL_RATE_LAST_START_CYCLE
+DRAINED = LAST + 1
+READY = 8
+
+# Line rate, stopped from cycle 2000 to 3500 with the last block only partly written
+STOP, RESUME = 2000, 3500
+
+
+def bench_figures():
+    text = (ROOT / "tb/eq_ref_pkg.sv").read_text()
+    return {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}
+
+
+def line_rate_with_stop(cycles=6000):
+    return [cycle % 24 != 23 and not STOP <= cycle < RESUME for cycle in range(cycles)]
+
+
+@pytest.fixture(scope="module")
+def stopped():
+    return schedule.simulate(line_rate_with_stop())
+
+
+@pytest.fixture(scope="module")
+def overflow():
+    return schedule.simulate([True] * (timing.FULL_RATE_OVERFLOW_CYCLE + 1))
+
+
+def starts_between(timeline, first, last):
+    return [start for start in timeline.starts if first <= start.cycle <= last]
+
+
+def test_no_block_starts_while_the_input_is_stopped(stopped):
+    before = [start for start in stopped.starts if start.cycle < RESUME]
+    assert before[-1].cycle < STOP + 100
+    assert stopped.overflow_cycle is None
+
+
+def test_later_commits_replace_a_waiting_shadow(stopped):
+    before = [start for start in stopped.starts if start.cycle < RESUME]
+    resumed = [start for start in stopped.starts if start.cycle >= RESUME][0]
+    requests = [STOP + 400, STOP + 500, STOP + 600]
+    core = schedule.Commits(stopped, requests, READY)
+    first, second, third = core.commits
+    assert [entry.copy for entry in core.commits] == requests
+    assert (first.replaced, second.replaced) == (STOP + 500, STOP + 600)
+    assert all(entry.taken is None and entry.first_block is None for entry in (first, second))
+    assert (third.taken, third.first_block) == (resumed.cycle, before[-1].block + 2)
+    assert resumed.block == before[-1].block + 1
+    for cycle in (STOP + 450, STOP + 550, STOP + 650, RESUME):
+        assert core.status(cycle) == schedule.Status(True, False, 0)
+    assert core.status(resumed.cycle + 1) == schedule.Status(False, False, third.first_block)
+
+
+def test_newest_fields_apply_from_the_commit_block(stopped):
+    before = [start for start in stopped.starts if start.cycle < RESUME]
+    core = schedule.Commits(stopped, [STOP + 400, STOP + 500, STOP + 600], READY)
+    first_block = core.commits[2].first_block
+    assert first_block == before[-1].block + 2
+    base = replace(engine.Settings(), table=channel.table())
+    fields = [replace(base, angles=angles) for angles in ((40, 0, 0), (0, 40, 0), (3, 2, 1))]
+    _, received = channel.transmit(5, (first_block + 2) * 256)
+    applied = [(entry.first_block, fields[index]) for index, entry in enumerate(core.commits)
+               if entry.taken is not None]
+    assert applied == [(first_block, fields[2])]
+    result = top.run(received, commits=applied)
+    plain = top.run(received)
+    assert [block.units for block in result.blocks[:first_block]] == \
+        [block.units for block in plain.blocks[:first_block]]
+    assert result.states[first_block] == engine.commit(fields[2])
+    for older in fields[:2]:
+        mixed = top.run(received, commits=[(first_block, older)])
+        assert mixed.blocks[first_block].units != result.blocks[first_block].units
+
+
+def test_every_copy_while_stopped_is_within_the_bound(stopped):
+    requests = list(range(STOP + 300, RESUME - 100, 60))
+    core = schedule.Commits(stopped, requests, READY)
+    waits = [entry.copy - entry.request for entry in core.commits]
+    assert max(waits) == 0
+    assert sum(entry.replaced is not None for entry in core.commits) == len(requests) - 1
+    assert schedule.ack_edges(max(waits)) == bench_figures()["COMMIT_ACK_EDGES"]
+
+
+def test_commit_in_the_cycle_of_a_take_waits_for_the_bank(stopped):
+    resumed = [start for start in stopped.starts if start.cycle >= RESUME][0]
+    core = schedule.Commits(stopped, [STOP + 400, resumed.cycle], READY)
+    first, second = core.commits
+    assert (first.taken, first.first_block, first.replaced) == (resumed.cycle, resumed.block + 1, None)
+    assert second.copy == schedule.sums_cycle(resumed) + 1
+    assert second.copy - second.request <= schedule.longest_copy_wait()
+    assert second.first_block > first.first_block
+    # one cycle earlier the shadow is still open and is replaced
+    earlier = schedule.Commits(stopped, [STOP + 400, resumed.cycle - 1], READY)
+    assert earlier.commits[0].replaced == resumed.cycle - 1
+    assert earlier.commits[0].taken is None
+    assert earlier.commits[1].first_block > resumed.block + 1
+
+
+def test_longest_wait_is_a_take_in_row_3(stopped):
+    worst = 0
+    for start in starts_between(stopped, RESUME, RESUME + 200):
+        core = schedule.Commits(stopped, [STOP + 400, start.cycle], READY)
+        worst = max(worst, core.commits[1].copy - core.commits[1].request)
+    assert worst == schedule.longest_copy_wait() == 113
+    assert schedule.ack_edges(worst) == bench_figures()["COMMIT_ACK_BOUND_EDGES"]
+
+
+@pytest.mark.parametrize("delay", range(1, READY))
+def test_commit_during_the_table_send_waits_until_the_shadow_is_ready(stopped, delay):
+    first = STOP + 400
+    core = schedule.Commits(stopped, [first, first + delay], READY)
+    assert core.commits[1].copy == first + READY
+    assert core.commits[0].replaced == first + READY
+    assert core.status(first + READY + 1) == schedule.Status(True, False, 0)
+
+
+def test_commit_during_the_table_send_meets_a_take():
+    timeline = schedule.simulate([cycle % 24 != 23 for cycle in range(3000)])
+    start = starts_between(timeline, 1500, 1600)[0]
+    copy = start.cycle - READY
+    core = schedule.Commits(timeline, [copy, copy + 2], READY)
+    first, second = core.commits
+    assert (first.taken, first.replaced) == (start.cycle, None)
+    assert second.copy == schedule.sums_cycle(start) + 1
+    assert second.taken is not None and second.first_block > first.first_block
+
+
+def test_replacement_ahead_of_the_last_start_is_taken_there(overflow):
+    previous = LAST - timing.SLOT_CYCLES
+    core = schedule.Commits(overflow, [previous - READY - 3, previous - 2], READY)
+    first, second = core.commits
+    assert first.replaced == previous - 2
+    assert (second.taken, second.first_block, second.dropped) == (LAST, 432, None)
+    assert core.status(DRAINED + 1) == schedule.Status(False, False, 432)
+
+
+def test_replacement_not_ready_at_the_last_start_is_dropped(overflow):
+    core = schedule.Commits(overflow, [LAST - READY - 5, LAST - 1], READY)
+    first, second = core.commits
+    assert first.replaced == LAST - 1
+    assert (second.taken, second.dropped) == (None, DRAINED)
+    assert core.status(DRAINED + 1) == schedule.Status(False, True, 0)
+
+
+def test_commit_behind_a_shadow_taken_at_the_last_start_is_dropped(overflow):
+    core = schedule.Commits(overflow, [LAST - READY - 1, LAST], READY)
+    first, second = core.commits
+    assert (first.taken, first.first_block, first.replaced) == (LAST, 432, None)
+    assert second.copy == second.dropped == DRAINED
+    assert core.status(DRAINED + 1) == schedule.Status(False, True, 432)
+
+
+def test_no_replacement_in_the_drop_state(overflow):
+    core = schedule.Commits(overflow, [LAST - 2, DRAINED, DRAINED + 40], READY)
+    assert all(entry.replaced is None for entry in core.commits)
+    assert core.commits[0].dropped == DRAINED
+    assert [entry.dropped for entry in core.commits[1:]] == [DRAINED + 1, DRAINED + 40]
+
+
+def test_bench_pause_figures():
+    figures = bench_figures()
+    valid = [not figures["PAUSE_FROM_CYCLE"] <= cycle < figures["PAUSE_TO_CYCLE"] for cycle in range(2000)]
+    timeline = schedule.simulate(valid)
+    resumed = [start for start in timeline.starts if start.cycle >= figures["PAUSE_TO_CYCLE"]][0]
+    print(f"paused input: block {resumed.block} starts first after the pause, in cycle {resumed.cycle}, "
+          f"tile {resumed.tile}")
+    assert (resumed.block, resumed.cycle) == (figures["PAUSED_START_BLOCK"], figures["PAUSED_START_CYCLE"])
+    # the RTL counts slots from the end of the core reset, one slot before the first accepted cycle
+    assert (resumed.slot + 1) % 8 == 3
+    # the start stays put if the block completes a few cycles earlier or later
+    complete = timeline.complete[resumed.block]
+    assert resumed.cycle - timing.SLOT_CYCLES + 3 < complete < resumed.cycle - 3
