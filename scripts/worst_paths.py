# Worst path of each sign-off timing report
#
# Usage: python3 scripts/worst_paths.py build/signoff/dewberry_gru/timing RUN COMMIT [CONFIG] > runs/worst_paths.txt
# RUN describes the run, for example "cuts (RTL of 10106d8, scripts of 0aacd4f)", COMMIT is
# the commit that the sign-off command ran on, and CONFIG its configuration file.
import re, sys
def worst(path):
    text = open(path).read()
    blocks = re.split(r'(?m)^(?=Startpoint:)', text)
    best = None
    for b in blocks:
        m = re.search(r"(-?\d+\.\d+)\s+slack \(\w+\)", b)
        if not m: continue
        b = b[:m.end()]
        v = float(m.group(1))
        if best is None or v < best[0]:
            best = (v, b)
    return best[1]
if len(sys.argv) not in (4, 5):
    sys.exit("usage: worst_paths.py TIMING_FOLDER RUN COMMIT [CONFIG]")
S, run, commit = sys.argv[1:4]
config = sys.argv[4] if len(sys.argv) == 5 else "signoff/dewberry_gru.toml"
print("Worst paths of run %s, written by scripts/worst_paths.py" % run)
print("from the sign-off command's timing reports (signoff run %s --record" % config)
print("on %s): the path of least slack in each report, extracted parasitics, 5%% OCV. Times in ns." % commit)
for m in ("func", "shift"):
    for c, k in (("SS", "setup"), ("SS", "hold"), ("FF", "hold")):
        print(f"\n==== mode {m}, corner {c}, {k}")
        print(worst(f"{S}/{m}/{c}/{k}.rpt").rstrip())
