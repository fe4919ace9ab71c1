#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--source", nargs="+", required=True, help="NAME=PATH of each input the views came from")
    parser.add_argument("--kit", nargs="+", required=True, help="kit files that the views refer to")
    parser.add_argument("--signoff-report", default="",
                        help="sign-off's report.json, whose inputs must hold the database that the SPEF came from")
    parser.add_argument("--check", nargs="+", default=[], help="NAME=PATH of each check's output on these views")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if not arguments.run:
        print("FAIL HANDOFF_RUN must name the run, for example HANDOFF_RUN=release-1.0")
        return 2
    try:
        commit = git("rev-parse", "HEAD")
        dirty = git("status", "--porcelain") != ""
        files = sorted(name for name in os.listdir(arguments.views)
                       if os.path.isfile(os.path.join(arguments.views, name))
                       and os.path.join(arguments.views, name) != arguments.output)
        lines = ["# srr_rx hand-off views, written by scripts/views_manifest.py (make handoff)",
                 f"# run {arguments.run}",
                 f"# commit {commit}{' dirty' if dirty else ''}",
                 "# sources"]
        sources = {}
        for item in arguments.source:
            name, path = item.split("=", 1)
            sources[name] = sha256(path)
            lines.append(f"#   {name} {path} sha256 {sources[name]}")
        if arguments.signoff_report:
            with open(arguments.signoff_report) as source:
                report = json.load(source)
            if sources.get("database") not in report["inputs"].values():
                print(f"FAIL the database is not the one that {arguments.signoff_report} judged, "
                      f"so its SPEF files may belong to another layout")
                return 1
            lines.append(f"# sign-off {arguments.signoff_report}: verdict {report['verdict']}, on this database")
        else:
            lines.append("# sign-off report not given: the SPEF files are taken to belong to this database")
        lines.append("# kit files referred to, under $PDK_ROOT and $FLOW_HOME, not copied")
        for path in arguments.kit:
            shown = path
            for variable in ("PDK_ROOT", "FLOW_HOME"):
                root = os.environ.get(variable)
                if root and path.startswith(root.rstrip("/") + "/"):
                    shown = f"${variable}{path[len(root.rstrip('/')):]}"
            lines.append(f"#   {shown} sha256 {sha256(path)}")
        # Each check's output ends in its verdict, which must be a pass.
        if arguments.check:
            lines.append("# checks on these views, with each output's verdict line")
        for item in arguments.check:
            name, path = item.split("=", 1)
            with open(path) as source:
                verdict = source.read().rstrip("\n").split("\n")[-1]
            if " CHECK PASS" not in verdict:
                print(f"FAIL check {name}: {path} does not end in a pass, its last line is '{verdict}'")
                return 1
            lines.append(f"#   {name} {path} sha256 {sha256(path)}: {verdict}")
        lines.append("# views, sha256 and name, as sha256sum prints them")
        lines += [f"{sha256(os.path.join(arguments.views, name))}  {name}" for name in files]
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAIL cannot write the manifest: {error}")
        return 2

    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(files)} views and {len(arguments.check)} checks, run {arguments.run}, "
          f"commit {commit[:12]}{' dirty' if dirty else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
