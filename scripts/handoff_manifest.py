#!/usr/bin/env python3
# Bewick-CRE hand-off folder

import argparse
import hashlib
import pathlib
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    result = subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(words)} failed in {root}: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Gather the hand-off views and write their manifest.")
    parser.add_argument("--flow", required=True, help="flow output folder")
    parser.add_argument("--stage", required=True, help="final database stage, such as 6_eco")
    parser.add_argument("--root", required=True, help="project checkout")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    args = parser.parse_args()

    flow = pathlib.Path(args.flow)
    views = flow / "views"
    out = pathlib.Path(args.out)
    stage = args.stage

    # Hand-off name, source, and what wrote it
    files = [
        ("bewick_cre.gds", flow / f"{stage}.gds", "stream-out of the final DEF"),
        ("bewick_cre.lef", views / "bewick_cre.lef", "views.tcl func SS, write_abstract_lef"),
        ("bewick_cre.v", views / "bewick_cre.v", "views.tcl func SS, write_verilog"),
        ("bewick_cre.spef", views / "bewick_cre_SS.spef", "views.tcl func SS, extract_parasitics"),
        ("bewick_cre_SS.lib", views / "bewick_cre_SS.lib", "views.tcl func SS, write_timing_model"),
        ("bewick_cre_FF.lib", views / "bewick_cre_FF.lib", "views.tcl func FF, write_timing_model"),
        ("bewick_cre_shift_SS.lib", views / "bewick_cre_shift_SS.lib", "views.tcl shift SS, write_timing_model"),
        ("bewick_cre_shift_FF.lib", views / "bewick_cre_shift_FF.lib", "views.tcl shift FF, write_timing_model"),
        ("bewick_cre_func.sdc", views / "bewick_cre.sdc", "views.tcl func SS, write_sdc"),
        ("bewick_cre_shift.sdc", views / "bewick_cre_shift.sdc", "views.tcl shift SS, write_sdc"),
    ]

    # Refuse a missing or empty source
    missing = [str(source) for _, source, _ in files if not source.is_file() or source.stat().st_size == 0]
    if missing:
        sys.exit("handoff: missing or empty: " + ", ".join(missing))

    # Name the checkout
    commit = git(args.root, "rev-parse", "HEAD")
    changed = git(args.root, "status", "--porcelain", "--untracked-files=no")
    state = "clean" if not changed else f"{len(changed.splitlines())} tracked files changed"
    database = flow / f"{stage}.odb"
    if not database.is_file():
        sys.exit(f"handoff: missing {database}")

    # Copy the views
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    for name, source, origin in files:
        target = out / name
        shutil.copyfile(source, target)
        digest = sha256(target)
        if digest != sha256(source):
            sys.exit(f"handoff: {target} differs from {source} after the copy")
        rows.append((name, origin, digest, target.stat().st_size))
        print(f"handoff: {name:<24} {target.stat().st_size:>10} bytes  {digest[:16]}  from {source}")

    # Write the manifest, and the sums in the form that sha256sum -c reads
    lines = [
        "# Bewick-CRE hand-off manifest",
        f"# stage {stage}, database {database.name} sha256 {sha256(database)}",
        f"# commit {commit} ({state})",
        "\t".join(["file", "stage", "commit", "writer", "sha256", "bytes"]),
    ]
    lines += ["\t".join([name, stage, commit, origin, digest, str(size)]) for name, origin, digest, size in rows]
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    (out / "SHA256SUMS").write_text("".join(f"{digest}  {name}\n" for name, _, digest, _ in rows))
    print(f"handoff: {len(rows)} files and MANIFEST in {out}, commit {commit[:12]} ({state})")


if __name__ == "__main__":
    main()
