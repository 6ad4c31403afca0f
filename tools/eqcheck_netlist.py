import re
import sys

top, source, target = sys.argv[1:4]
dropped_ports = sys.argv[4:]
text = open(source).read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
if header is None:
    sys.exit(f"{source}: no module {top}")
ports = [port for port in header.group(1).split(",") if port.strip() not in dropped_ports]
text = text[:header.start(1)] + ",".join(ports) + text[header.end(1):]

for port in dropped_ports:
    declaration = re.compile(r"\boutput\s+((?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda found: "wire " + found.group(1).replace("wire ", "") + port + ";", text)
    if count != 1:
        sys.exit(f"{source}: output {port} declared {count} times")

# taps, fillers and decaps have no signal pins and no function
text = re.sub(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)
open(target, "w").write(text)
