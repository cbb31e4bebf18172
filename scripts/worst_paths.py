# Worst path of each sign-off timing report
#
# Usage: python3 scripts/worst_paths.py build/signoff/dewberry_gru/timing > runs/worst_paths.txt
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
S = sys.argv[1]
print("Worst paths of run pins (RTL of 10106d8, scripts of b25b808), written by scripts/worst_paths.py")
print("from the sign-off command's timing reports (signoff run signoff/dewberry_gru.toml --record")
print("on d002d0b): the path of least slack in each report, extracted parasitics, 5% OCV. Times in ns.")
for m in ("func", "shift"):
    for c, k in (("SS", "setup"), ("SS", "hold"), ("FF", "hold")):
        print(f"\n==== mode {m}, corner {c}, {k}")
        print(worst(f"{S}/{m}/{c}/{k}.rpt").rstrip())
