import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def source_commit():
    commit = subprocess.run(["git", "describe", "--always"], capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    changed = [line[3:] for line in status.splitlines() if not line.endswith(".csv")]
    return commit + ("-dirty" if changed else "")


commit = source_commit()
writer = csv.writer(sys.stdout, lineterminator="\n")
writer.writerow(["file", "bytes", "sha256", "commit"])
for name in sys.argv[1:]:
    path = Path(name)
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    writer.writerow([path.name, f"{path.stat().st_size:,}", digest.hexdigest(), commit])
