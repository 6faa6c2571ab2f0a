"""Run a flow stage again only when the content of its inputs or its settings has changed."""
import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--build", required=True)
parser.add_argument("--outputs", nargs="+", required=True)
parser.add_argument("--inputs", nargs="+", required=True)
parser.add_argument("--settings", nargs="*", default=[])
split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]
if not command:
    sys.exit(f"{args.name}: no command")

digest = hashlib.sha256()
for path in sorted(set(args.inputs)):
    if not Path(path).is_file():
        sys.exit(f"{args.name}: input {path} is missing")
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
for name in args.settings:
    if name not in os.environ:
        sys.exit(f"{args.name}: setting {name} is not set")
    digest.update(f"{name}={os.environ[name]}\0".encode())
digest.update("\0".join(command).encode())

build = Path(args.build)
stamp = build / "stamps" / f"{args.name}.sha256"
if stamp.is_file() and stamp.read_text().strip() == digest.hexdigest() and all(Path(p).is_file() for p in args.outputs):
    print(f"{args.name}: up to date")
    sys.exit(0)

# A failed or stopped run must leave nothing that looks finished.
stamp.unlink(missing_ok=True)
for path in args.outputs:
    Path(path).unlink(missing_ok=True)
for folder in (stamp.parent, build / "logs", build / "reports"):
    folder.mkdir(parents=True, exist_ok=True)

log_path = build / "logs" / f"{args.name}.log"
start = time.time()
with open(log_path, "w") as log:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    for line in process.stdout:
        sys.stdout.write(line)
        log.write(line)
    code = process.wait()
seconds = time.time() - start

if code != 0:
    sys.exit(f"{args.name}: failed with exit code {code} after {seconds:.0f} s, see {log_path}")
missing = [path for path in args.outputs if not Path(path).is_file()]
if missing:
    sys.exit(f"{args.name}: finished without {' '.join(missing)}")

stamp.write_text(digest.hexdigest() + "\n")
with open(build / "reports" / "stage_times.txt", "a") as times:
    times.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {args.name} {seconds:.0f} s\n")
print(f"{args.name}: done in {seconds:.0f} s")
