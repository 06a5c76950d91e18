# The functional SDC with the core clock at 700 ps, far below the period that the design meets
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()
line = "set period 1066.6\n"
if text.count(line) != 1:
    sys.exit(f"{source} does not set the period in exactly one line '{line.strip()}'")
with open(target, "w") as stream:
    stream.write(text.replace(line, "set period 700\n"))
print(f"{target}: {source} at a 700 ps core period")
