#!/usr/bin/env python3
"""Size and SHA-256 of every hand-off view, written to MANIFEST.txt beside them."""
import hashlib
import os
import sys

DESIGN = "tinikling_otg"
VIEWS = [
    f"{DESIGN}.gds",
    f"{DESIGN}.lef",
    f"{DESIGN}_slow.lib",
    f"{DESIGN}_fast.lib",
    f"{DESIGN}.v",
    f"{DESIGN}.spef",
    f"{DESIGN}.def",
    f"{DESIGN}_func.sdc",
    f"{DESIGN}_mbist.sdc",
    f"{DESIGN}_shift.sdc",
    f"{DESIGN}_scan.csv",
    f"{DESIGN}_mbist.csv",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(view_dir):
    missing = []
    rows = []
    for name in VIEWS:
        path = os.path.join(view_dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        rows.append((name, os.path.getsize(path), sha256(path)))

    manifest_path = os.path.join(view_dir, "MANIFEST.txt")
    if missing:
        if os.path.exists(manifest_path):
            os.remove(manifest_path)
        for name in missing:
            print(f"view manifest: {name} is missing or empty in {view_dir}")
        return 1

    width = max(len(name) for name, _, _ in rows)
    with open(manifest_path, "w") as manifest:
        manifest.write(f"{'file':<{width}}  {'bytes':>12}  sha256\n")
        for name, size, digest in rows:
            manifest.write(f"{name:<{width}}  {size:>12}  {digest}\n")
    print(f"view manifest: {len(rows)} views in {manifest_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build/views"))
