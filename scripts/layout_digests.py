#!/usr/bin/env python3
# Layout digests of a release

import argparse
import hashlib
import os
import re
import shutil
import sys
import tempfile
from pathlib import Path

LINE = re.compile(r"([0-9a-f]{64}) [ *](build/[^\s\\]+)")
CHUNK = 1 << 20


class CheckError(Exception):
    pass


def say(text):
    print(f"digests: {text}", flush=True)


def quiet(text):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(CHUNK):
            sha.update(block)
    return sha.hexdigest()


def located(build, name):
    parts = Path(name).parts
    if len(parts) < 2 or parts[0] != "build" or ".." in parts or name.endswith("/"):
        raise CheckError(f"{name} is not a file path under build/")
    return Path(build).joinpath(*parts[1:])


def read_record(record):
    path = Path(record)
    if not path.is_file():
        raise CheckError(f"{record}: no such record")
    text = path.read_text()
    if not text:
        raise CheckError(f"{record} holds no digests")
    lines = text[:-1].split("\n") if text.endswith("\n") else text.split("\n")

    entries = []
    unreadable = []
    for number, line in enumerate(lines, 1):
        match = LINE.fullmatch(line)
        if not match or ".." in Path(match.group(2)).parts or match.group(2).endswith("/"):
            unreadable.append(f"line {number}: cannot read '{line[:80]}'")
            continue
        if any(name == match.group(2) for _, name, _ in entries):
            unreadable.append(f"line {number}: {match.group(2)} is listed twice")
            continue
        entries.append((match.group(1), match.group(2), line))
    return entries, unreadable


def check(record, build, only, report=say):
    entries, faults = read_record(record)
    for fault in faults:
        report(f"{record}: {fault}")

    # Compare every selected file, in the record's order
    checked = []
    skipped = 0
    for recorded, name, line in entries:
        if only and not any(name.startswith(prefix) for prefix in only):
            skipped += 1
            report(f"{name} left out")
            continue
        path = located(build, name)
        if not path.is_file():
            faults.append(f"{name} is missing")
            report(f"{name} MISSING from {build}")
            continue
        found = digest(path)
        if found != recorded:
            faults.append(f"{name} differs")
            report(f"{name} DIFFERS: {found} where the record has {recorded}")
            continue
        checked.append((name, line))
        report(f"{name} equal")

    if only and not checked and not faults:
        faults.append(f"no line of the record begins with {' or '.join(only)}")
        report(faults[-1])
    return checked, skipped, faults


def write(record, build, names):
    path = Path(record)
    if path.exists():
        raise CheckError(f"{record} exists; a record is never overwritten, so remove it first")
    if len(set(names)) != len(names):
        raise CheckError("a file is named twice")

    lines = []
    for name in names:
        source = located(build, name)
        if not source.is_file():
            raise CheckError(f"{name} is missing from {build}")
        lines.append(f"{digest(source)}  {name}")
        say(lines[-1])

    # Write through a temporary file to avoid leaving half a record behind
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    os.replace(partial, path)
    say(f"wrote {len(lines)} digests of {build} to {record}")


def self_test(build, checked):
    if not checked:
        raise CheckError("self-test: no file was checked, so there is nothing to copy")

    # Copy the smallest checked file, as the record names it
    name, line = min(checked, key=lambda item: located(build, item[0]).stat().st_size)
    missed = []
    with tempfile.TemporaryDirectory(prefix="layout_digests_") as folder:
        copy_build = Path(folder) / "build"
        copy = located(copy_build, name)
        copy.parent.mkdir(parents=True)
        shutil.copyfile(located(build, name), copy)
        record = Path(folder) / "record.sha256"
        record.write_text(line + "\n")
        say(f"self-test: {name} copied to {folder}")

        _, _, faults = check(record, copy_build, [], quiet)
        if faults:
            raise CheckError(f"self-test: the unaltered copy fails ({faults[0]})")
        say("self-test: the unaltered copy passes")

        # Flip every bit of the middle byte
        offset = copy.stat().st_size // 2
        with open(copy, "r+b") as stream:
            stream.seek(offset)
            byte = stream.read(1)
            stream.seek(offset)
            stream.write(bytes([byte[0] ^ 0xFF]))
        _, _, faults = check(record, copy_build, [], quiet)
        caught = any(name in fault for fault in faults)
        say(f"self-test: byte {offset} altered: {'fails as it must' if caught else 'NOT SEEN'}")
        if not caught:
            missed.append("an altered byte")

        # Name a missing file
        record.write_text(f"{line}\n{'0' * 64}  build/absent/8_final.def\n")
        _, _, faults = check(record, copy_build, [], quiet)
        caught = "build/absent/8_final.def is missing" in faults
        say(f"self-test: a missing file: {'fails as it must' if caught else 'NOT SEEN'}")
        if not caught:
            missed.append("a missing file")

        # Cut a line short
        record.write_text(f"{line}\n{line[:40]}\n")
        _, _, faults = check(record, copy_build, [], quiet)
        caught = any(fault.startswith("line 2: cannot read") for fault in faults)
        say(f"self-test: a cut line: {'fails as it must' if caught else 'NOT SEEN'}")
        if not caught:
            missed.append("a cut line")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the SHA-256 digests of layout files.")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="RECORD", help="write the digests of FILES to RECORD")
    mode.add_argument("--check", metavar="RECORD", help="compare the files that RECORD lists with its digests")
    parser.add_argument("--build", default="build", help="build folder that stands for build/ in the paths")
    parser.add_argument("--only", action="append", default=[], metavar="PREFIX",
                        help="check only the record's paths that begin with PREFIX (repeatable)")
    parser.add_argument("--self-test", action="store_true", help="also check altered copies, which must fail")
    parser.add_argument("files", nargs="*", metavar="FILES", help="paths under build/, with --write")
    args = parser.parse_args()

    if args.write and (args.only or args.self_test or not args.files):
        parser.error("--write takes a list of files, and neither --only nor --self-test")
    if args.check and args.files:
        parser.error("--check takes no list of files; the record lists them")

    try:
        if args.write:
            write(args.write, args.build, args.files)
            return 0

        say(f"comparing {args.build} with {args.check}")
        checked, skipped, faults = check(args.check, args.build, args.only)
        left_out = f", {skipped} left out" if skipped else ""
        if faults:
            counted = f"{len(faults)} fault{'s' if len(faults) > 1 else ''}"
            say(f"FAILED: {counted}, {len(checked)} files equal{left_out}: " + "; ".join(faults))
            return 1
        say(f"{len(checked)} files equal to {args.check}{left_out}")

        if args.self_test:
            missed = self_test(args.build, checked)
            if missed:
                say("FAILED: the self-test passed " + " and ".join(missed))
                return 1
        say("PASSED")
    except (CheckError, OSError) as error:
        say(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
