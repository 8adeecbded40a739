# ============================================================================
# estimate_correlation.py      Slack lost from global route to extraction
# ============================================================================

import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"estimate_correlation: unread line in {path}: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"estimate_correlation: no endpoints in {path}")
    return slacks


estimated = read(sys.argv[1])
extracted = read(sys.argv[2])
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 1.0

# Ends that are near critical on either side, and present on both
ends = [end for end in estimated if end in extracted and min(estimated[end], extracted[end]) < limit]
if not ends:
    sys.exit("estimate_correlation: no common endpoint under the slack limit")
loss = sorted(estimated[end] - extracted[end] for end in ends)

print(f"endpoints under {limit} ns on either side: {len(ends)}")
print(f"slack lost, global route to extraction (ns): median {statistics.median(loss):.3f}, "
      f"95th percentile {loss[int(0.95 * (len(loss) - 1))]:.3f}, worst {loss[-1]:.3f}, best {loss[0]:.3f}")
print(f"worst slack: global route {min(estimated.values()):.3f} ns, extraction {min(extracted.values()):.3f} ns")
