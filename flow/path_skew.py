"""Clock skew between launch and capture of the worst setup paths, from a full_clock_expanded report"""

import re
import statistics
import sys

PIN_LINE = re.compile(r"^\s+(?:\S+\s+){0,4}(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
EDGE_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)")

report = sys.argv[1]
paths = []
with open(report) as handle:
    text = handle.read()
for block in text.split("Startpoint: ")[1:]:
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
    if slack is None:
        continue
    arrival, required = block.split("data arrival time", 1)
    launch = [(float(m.group(1)), m.group(2)) for m in map(PIN_LINE.match, arrival.splitlines()) if m]
    capture = [(float(m.group(1)), m.group(2)) for m in map(PIN_LINE.match, required.splitlines()) if m]
    edges = [float(m.group(2)) for m in map(EDGE_LINE.match, block.splitlines()) if m]
    launch_clock = next((time for time, pin in launch if pin.startswith(start + "/")), None)
    capture_clock = next((time for time, pin in capture if pin.startswith(end.rsplit("/", 1)[0] + "/")), None)
    if launch_clock is None or capture_clock is None or len(edges) < 2:
        continue
    skew = (capture_clock - edges[1]) - (launch_clock - edges[0])
    sram = "u_macro" in start or "u_macro" in end
    paths.append((float(slack.group(1)), skew, sram, start, end))

if not paths:
    print(f"FAIL path skew: no path with both clock pins read from {report}")
    sys.exit(1)
logic = [skew for _, skew, sram, _, _ in paths if not sram]
print(f"path skew: {len(paths)} worst setup paths read, {len(paths) - len(logic)} through an SRAM left apart (planned lead)")
if logic:
    print(f"path skew: capture minus launch clock, register to register: mean {statistics.mean(logic):+.3f} ns, "
          f"min {min(logic):+.3f}, max {max(logic):+.3f}; {sum(1 for s in logic if s < 0)} of {len(logic)} against setup")
for slack, skew, sram, start, end in sorted(paths)[:10]:
    print(f"  slack {slack:+.3f}  skew {skew:+.3f}  {start} -> {end}")
