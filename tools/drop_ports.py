import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in module.group(1).split(",")]
kept = [port for port in ports if port not in names]
text = text[:module.start(1)] + ", ".join(kept) + text[module.end(1):]
for name in names:
    text = re.sub(r"\boutput\b(\s*\[[^\]]*\])?\s+" + name + r"\s*;", r"wire\1 " + name + ";", text)
sys.stdout.write(text)
