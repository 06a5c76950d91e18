# The tile's SPEF with a prefix on every net, instance and port name, as a SPEF of another netlist would read
import re
import sys

PREFIX = "other_"

source, target = sys.argv[1], sys.argv[2]


# Names mapped to *N are renamed in the map itself.
def renamed(token):
    return token if token.startswith("*") else PREFIX + token


section = ""
changed = 0
with open(source) as reading, open(target, "w") as writing:
    for line in reading:
        words = line.split()
        if words and words[0].startswith("*") and not re.match(r"\*\d", words[0]):
            section = words[0]
            if section in ("*D_NET", "*P", "*I") and len(words) > 1:
                words[1] = renamed(words[1])
                changed += 1
        elif words and section == "*NAME_MAP":
            words[1] = PREFIX + words[1]
            changed += 1
        elif words and section == "*PORTS":
            words[0] = renamed(words[0])
            changed += 1
        elif words and words[0].isdigit() and len(words) > 2:
            words[1:-1] = [renamed(word) for word in words[1:-1]]
            changed += 1
        else:
            writing.write(line)
            continue
        writing.write(" ".join(words) + "\n")
if not changed:
    sys.exit(f"{source} has no name to rename")
print(f"{target}: {source} with {changed} lines renamed")
