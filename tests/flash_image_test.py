#!/usr/bin/env python3
"""Flash image builder and checker on a tiny design, and on the bad images of tests/cases/flash."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/flash"
BUILD = ROOT / "build/flash-test"
TOOL = [sys.executable, str(ROOT / "tools/flash_image.py")]
UPDATE_USERCODE = "0x00020000"
GOLDEN_USERCODE = "0x474F4C44"

results = {"passed": 0, "failed": 0}


def report(passed, name, detail=""):
    results["passed" if passed else "failed"] += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f": {detail}" if detail and not passed else ""))


def run(command):
    return subprocess.run(command, capture_output=True, text=True)


def check(image, layout):
    result = run(TOOL + ["check", str(image), "--layout", str(layout)])
    return result.returncode, (result.stdout + result.stderr).strip()


def apply(image, edit, bases):
    def offset(text):
        for name in sorted(bases, key=len, reverse=True):
            if text.startswith(name):
                return bases[name] + int(text[len(name):] or "0", 0)
        raise ValueError(f"cannot read offset {text}")

    verb, *words = edit.split()
    if verb == "set":
        start = offset(words[0])
        values = bytes.fromhex("".join(words[1:]))
        image[start:start + len(values)] = values
    elif verb == "fill":
        start = offset(words[0])
        count = int(words[1], 0)
        image[start:start + count] = bytes.fromhex(words[2]) * count
    elif verb == "flip":
        image[offset(words[0])] ^= 0xFF
    elif verb == "copy" and words == ["update", "golden"]:
        length = bases["update_end"]
        image[bases["golden"]:bases["golden"] + length] = image[0:length]
    else:
        raise ValueError(f"cannot read edit '{edit}'")


def main():
    for tool in ("ecppack", "ecpmulti"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} not found")
            return 1
    if BUILD.exists():
        shutil.rmtree(BUILD)
    BUILD.mkdir(parents=True)

    # Two bitstreams of the tiny design, told apart by their usercodes
    packs = [subprocess.Popen(["ecppack", "--compress", "--usercode", str(int(usercode, 0)),
                               str(CASES / "tiny.config"), str(BUILD / f"{name}.bit")],
                              stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
             for name, usercode in (("update", UPDATE_USERCODE), ("golden", GOLDEN_USERCODE))]
    if any(pack.wait() != 0 for pack in packs):
        print("FAIL ecppack on tiny.config")
        return 1

    good = BUILD / "good"
    result = run(TOOL + ["build", "--update", str(BUILD / "update.bit"), "--golden", str(BUILD / "golden.bit"),
                         "--update-usercode", UPDATE_USERCODE, "--golden-usercode", GOLDEN_USERCODE,
                         "--out", str(good)])
    report(result.returncode == 0, "build", result.stdout + result.stderr)
    if result.returncode != 0:
        return 1
    layout_path = good / "layout.json"
    layout = json.loads(layout_path.read_text())
    code, output = check(good / "flash.bin", layout_path)
    report(code == 0, "good image passes", output)

    # ecpmulti writes the jump page itself only with a third image, so it is
    # asked for one, and its page must equal ours
    multi = BUILD / "ecpmulti.bin"
    result = run(["ecpmulti", "--flashsize", "128", "--input", str(BUILD / "update.bit"),
                  "--input", str(BUILD / "golden.bit"), "--address", "0xC00000",
                  "--golden", str(BUILD / "golden.bit"), "--goldenaddr", hex(layout["golden"]["address"]),
                  "--output", str(multi)])
    theirs = multi.read_bytes()[layout["jump"]["address"]:] if multi.exists() else b""
    ours = (good / "flash.bin").read_bytes()[layout["jump"]["address"]:]
    same = result.returncode == 0 and len(theirs) > 32 and ours.startswith(theirs) \
        and set(ours[len(theirs):]) <= {0xFF}
    report(same, "jump page equals the one ecpmulti writes", f"ecpmulti status {result.returncode}")

    # Layouts that the builder must refuse
    for name, address, message in (("overlap", "0x10000", "overlaps"), ("unaligned", "0x800100", "sector")):
        result = run(TOOL + ["build", "--update", str(BUILD / "update.bit"), "--golden", str(BUILD / "golden.bit"),
                             "--update-usercode", UPDATE_USERCODE, "--golden-usercode", GOLDEN_USERCODE,
                             "--golden-address", address, "--out", str(BUILD / name)])
        report(result.returncode != 0 and message in result.stdout, f"build refuses {name}", result.stdout)

    # Bad images
    bases = {"update": 0, "update_end": layout["update"]["length"], "golden": layout["golden"]["address"],
             "jump": layout["jump"]["address"]}
    pristine = (good / "flash.bin").read_bytes()
    bad = BUILD / "bad.bin"
    for line in (CASES / "corruptions.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, rest = line.split(None, 1)
        edit, message = (part.strip() for part in rest.split("|"))
        image = bytearray(pristine)
        apply(image, edit, bases)
        bad.write_bytes(image)
        code, output = check(bad, layout_path)
        report(code == 1 and "FAIL" in output and message in output, f"bad image {name}", output)

    print(f"flash: {results['passed']} passed, {results['failed']} failed")
    return 0 if results["failed"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
