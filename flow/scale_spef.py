# ============================================================================
# scale_spef.py      Copy of a SPEF file with its capacitance scaled
# ============================================================================

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

section = None
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = "%.6g" % (float(fields[2]) * factor)
            line = " ".join(fields) + "\n"
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*END"):
            section = None
        elif section == "cap" and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                sys.exit("scale_spef: unread line in *CAP: " + line.strip())
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        out.write(line)
