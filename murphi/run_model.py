#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description="generate, compile and run one rumur verifier")
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("run", help="name of this run, used for its files in the build folder")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace the value of a model constant")
    parser.add_argument("--expect", default="pass",
                        help="pass, or text of the error that the run must report")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--limit", type=int, default=300, help="seconds before the run counts as failed")
    args = parser.parse_args()

    source = args.model.read_text()
    for setting in args.set:
        name, value = setting.split("=", 1)
        source, count = re.subn(rf"^(  {name} : ).*;$", rf"\g<1>{value};", source, flags=re.M)
        if count != 1:
            sys.exit(f"{args.run}: constant {name} not found in {args.model}")

    args.build.mkdir(parents=True, exist_ok=True)
    model = args.build / f"{args.run}.m"
    model.write_text(source)
    verifier_source = args.build / f"{args.run}.c"
    verifier = args.build / args.run
    subprocess.run(["rumur", "--quiet", "--threads", str(args.threads),
                    "--output", str(verifier_source), str(model)], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(verifier),
                    str(verifier_source), "-lpthread"], check=True)

    log = args.build / f"{args.run}.log"
    start = time.monotonic()
    with log.open("w") as output:
        try:
            result = subprocess.run([str(verifier)], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.limit)
        except subprocess.TimeoutExpired:
            sys.exit(f"{args.run}: still running after {args.limit} s, see {log}")
    elapsed = time.monotonic() - start

    # rumur prints the failed property on the line after this one
    text = log.read_text()
    error = ""
    found = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
    if found:
        error = found.group(1).strip()
    missed = re.search(r"(cover \".+\" not hit)", text)
    if missed and not error:
        error = missed.group(1)
    explored = re.search(r"(\d+) states, (\d+) rules fired", text)
    states = explored.group(1) if explored else "?"
    passed = result.returncode == 0 and "No error found." in text

    if args.expect == "pass":
        good = passed
    else:
        good = not passed and args.expect in error
    print(f"{args.run:<30} {states:>10} states {elapsed:7.1f} s  {error or 'no error'}")
    if not good:
        sys.exit(f"{args.run}: expected {args.expect!r}, see {log}")


if __name__ == "__main__":
    main()
