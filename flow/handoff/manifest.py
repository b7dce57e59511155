"""Writes the hand-off manifest: every file with its checksum, and the commit it was built from."""

import argparse
import hashlib
import json
import os
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--database", required=True, help="routed database the views come from")
    parser.add_argument("--spef-dir", required=True, help="sign-off's parasitics folder")
    parser.add_argument("--notes", required=True, help="text file, one note a paragraph")
    arguments = parser.parse_args()

    changes = git("status", "--porcelain")
    files = []
    for name in sorted(os.listdir(arguments.folder)):
        path = os.path.join(arguments.folder, name)
        if name == "manifest.json" or not os.path.isfile(path):
            continue
        files.append({"file": name, "bytes": os.path.getsize(path), "sha256": sha256(path)})
    with open(arguments.notes) as notes:
        paragraphs = [" ".join(part.split()) for part in notes.read().split("\n\n") if part.strip()]
    manifest = {
        "design": "im2c",
        "commit": git("rev-parse", "HEAD"),
        "dirty": bool(changes),
        "local_changes": changes.splitlines(),
        "database": os.path.realpath(arguments.database),
        "parasitics": os.path.realpath(arguments.spef_dir),
        "files": files,
        "notes": paragraphs,
    }
    with open(os.path.join(arguments.folder, "manifest.json"), "w") as out:
        json.dump(manifest, out, indent=2)
        out.write("\n")
    print(f"manifest: {len(files)} files, commit {manifest['commit'][:7]}{' (dirty)' if changes else ''}")


if __name__ == "__main__":
    main()
