# Block the whole tile on M1 to M6 in its abstract, so the top routes over it on M7 alone
import re
import sys

raw, out = sys.argv[1], sys.argv[2]
text = open(raw).read()
width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups()
start, end = text.index("  OBS"), text.index("  END", text.index("  OBS"))
layers = "".join(f"    LAYER M{n} ;\n     RECT 0 0 {width} {height} ;\n" for n in range(1, 7))
open(out, "w").write(text[:start] + "  OBS\n" + layers + text[end:])
