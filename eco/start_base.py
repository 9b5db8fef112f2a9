#!/usr/bin/env python3
"""Says whether the ECO's start database is a released chip's final database.

    python3 eco/start_base.py START_ODB RECORD OUTPUT

RECORD lists the sha256 of each released chip's final database, one release a line:
'SHA256 RELEASE RUN COMMIT', the run and commit that first built it, with '#' starting a comment. The line written to OUTPUT and to
standard output names the release whose database the ECO starts from, or says that it starts
from none of them. A database that is not released does not stop the ECO, since a rebuild can
still sign off; an unreadable record or database does.
"""
import hashlib
import re
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
start, record, output = sys.argv[1:]

digest = hashlib.sha256()
with open(start, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
start_hash = digest.hexdigest()

releases = {}
with open(record) as handle:
    for number, line in enumerate(handle, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            sys.exit(f"{record}:{number}: not 'SHA256 RELEASE RUN COMMIT': {line.rstrip()}")
        releases[fields[0]] = fields[1:]
if not releases:
    sys.exit(f"{record}: no release recorded")

if start_hash in releases:
    release, run, commit = releases[start_hash]
    verdict = (f"ECO start database {start} sha256 {start_hash}: the released base of release {release} "
               f"(first built in run {run} at commit {commit})")
else:
    names = ", ".join(fields[0] for fields in releases.values())
    verdict = (f"ECO start database {start} sha256 {start_hash}: NOT a released base (recorded: {names}); "
               f"the ECO is metal-only against this database only, not against a released chip's masks")
with open(output, "w") as handle:
    handle.write(verdict + "\n")
print(verdict)
