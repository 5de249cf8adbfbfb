import json
import pathlib
import re
import shutil
import subprocess
import sys


def git(*arguments):
    try:
        return subprocess.run(["git", *arguments], capture_output=True, text=True)
    except FileNotFoundError:
        sys.exit("FAIL reference: git is not installed")


def git_text(commit, path):
    result = git("show", f"{commit}:{path}")
    if result.returncode != 0:
        sys.exit(f"FAIL reference: {path} not found at {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: reference.py COMMIT OUTPUT_FOLDER PREFIX [MENDS_PATCH]")
    commit, output, prefix = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3]
    mends = pathlib.Path(sys.argv[4]) if len(sys.argv) == 5 else None

    # COMMIT
    found = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}")
    if found.returncode != 0:
        sys.exit(f"FAIL reference: commit {commit} is not in this checkout")

    # SOURCES AND PATCH
    files = json.loads(git_text(commit, "design.json"))["files"]
    if output.exists():
        shutil.rmtree(output)
    for path in files:
        target = output / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(git_text(commit, path))
    patch = git_text(commit, "eco/rtl.patch")
    applied = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(output)],
                             input=patch, capture_output=True, text=True)
    if applied.returncode != 0:
        sys.exit(f"FAIL reference: eco/rtl.patch of {commit} does not apply: {applied.stdout}{applied.stderr}")

    # LATER MENDS
    # Mends that change the ports on purpose are ported to the release's RTL, so that the comparison
    # holds every other cycle to the release.
    if mends is not None:
        if not mends.is_file():
            sys.exit(f"FAIL reference: no patch {mends}")
        applied = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(output)],
                                 input=mends.read_text(), capture_output=True, text=True)
        if applied.returncode != 0:
            sys.exit(f"FAIL reference: {mends} does not apply: {applied.stdout}{applied.stderr}")

    # RENAMING
    # Kit cells and SRAM macros keep their names, so both releases share one model of each.
    texts = {path: (output / path).read_text() for path in files}
    declared = set()
    for text in texts.values():
        declared.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.MULTILINE))
    if "dragonera_ec" not in declared:
        sys.exit("FAIL reference: no module dragonera_ec in the release's files")
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    for path, text in texts.items():
        (output / path).write_text(pattern.sub(lambda match: prefix + match.group(1), text))

    (output / "files.f").write_text("".join(f"{output / path}\n" for path in files))
    print(f"reference: {len(files)} files of {commit}{f' with {mends}' if mends else ''}, {len(declared)} "
          f"modules and packages renamed with {prefix}")


if __name__ == "__main__":
    main()
