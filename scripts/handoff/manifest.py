"""Hand-off manifest and the checks of its sources"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report_inputs(folder):
    with open(os.path.join(folder, "report.json")) as stream:
        report = json.load(stream)
    return report, report.get("inputs", {})


def judged(options):
    """Each file must be one that the sign-off run read."""
    report, inputs = report_inputs(options.signoff)
    known = set(inputs.values())
    failed = False
    for path in options.files:
        if sha256(path) in known:
            print(f"sources: {path} is the file that {options.signoff} judged")
        else:
            print(f"sources: FAIL {path} is not a file that {options.signoff} judged")
            failed = True
    return 1 if failed else 0


def source_commit(project, inputs):
    """Newest commit whose tracked sources equal those that sign-off read."""
    tracked = {path: digest for path, digest in inputs.items()
               if not path.startswith("build/") and not os.path.isabs(path)}
    commits = subprocess.run(["git", "-C", project, "rev-list", "--max-count=300", "HEAD"],
                             capture_output=True, text=True, check=True).stdout.split()
    for commit in commits:
        request = "".join(f"{commit}:{path}\n" for path in tracked)
        answer = subprocess.run(["git", "-C", project, "cat-file", "--batch"], input=request.encode(),
                                capture_output=True, check=True).stdout
        matched = True
        offset = 0
        for path, digest in tracked.items():
            header_end = answer.index(b"\n", offset)
            header = answer[offset:header_end].split()
            if header[-1] == b"missing":
                matched = False
                offset = header_end + 1
                continue
            size = int(header[2])
            body = answer[header_end + 1:header_end + 1 + size]
            offset = header_end + 1 + size + 1
            if hashlib.sha256(body).hexdigest() != digest:
                matched = False
        if matched:
            return commit, len(tracked)
    return None, len(tracked)


def write(options):
    """List every hand-off file with its source, run and commit."""
    levels = {}
    for item in options.level:
        name, run, signoff = item.split(":", 2)
        report, inputs = report_inputs(signoff)
        commit, count = source_commit(options.project, inputs)
        levels[name] = {"run": run, "signoff": signoff, "verdict": report.get("verdict"),
                        "commit": commit[:12] if commit else "none", "sources": count}
    sources = {}
    with open(options.sources) as stream:
        for line in stream:
            file, level, source = line.rstrip("\n").split("\t")
            sources[file] = (level, source)

    head = subprocess.run(["git", "-C", options.project, "rev-parse", "--short=12", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    lines = ["# Pauillac-FRE hand-off manifest, written by scripts/handoff/handoff.sh",
             f"# scripts at commit {head}"]
    failed = False
    for name, level in levels.items():
        lines.append(f"# {name}: run {level['run']}, sign-off verdict {level['verdict']} in {level['signoff']}, "
                     f"its {level['sources']} source files as sign-off read them are those of commit {level['commit']} "
                     f"(the newest that holds them)")
        if level["commit"] == "none":
            print(f"manifest: FAIL no commit holds the sources that {level['signoff']} read")
            failed = True
    lines.append("# file\tbytes\tsha256\tlevel\trun\tcommit\tsource")
    for root, _, files in sorted(os.walk(options.out)):
        for file in sorted(files):
            path = os.path.join(root, file)
            relative = os.path.relpath(path, options.out)
            if relative not in sources:
                continue
            level, source = sources[relative]
            run = levels[level]["run"] if level in levels else "-"
            commit = levels[level]["commit"] if level in levels else head
            lines.append(f"{relative}\t{os.path.getsize(path)}\t{sha256(path)}\t{level}\t{run}\t{commit}\t{source}")
    missing = sorted(set(sources) - {line.split("\t")[0] for line in lines})
    for file in missing:
        print(f"manifest: FAIL {file} was not written")
        failed = True
    with open(os.path.join(options.out, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {len(lines) - len(levels) - 3} files listed in {os.path.join(options.out, 'MANIFEST')}")
    for name, level in levels.items():
        print(f"manifest: {name} from run {level['run']}, sources of commit {level['commit']}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("judged")
    check.add_argument("signoff")
    check.add_argument("files", nargs="+")
    listing = commands.add_parser("write")
    listing.add_argument("--project", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("--sources", required=True)
    listing.add_argument("--level", action="append", default=[], help="NAME:RUN:SIGNOFF_FOLDER")
    options = parser.parse_args()
    return judged(options) if options.command == "judged" else write(options)


if __name__ == "__main__":
    sys.exit(main())
