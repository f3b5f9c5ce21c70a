#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# file, original text, planted text
FAULTS = [
    ("model/prach_model/fft.py", "return (v + 1) >> 1", "return v >> 1"),
    ("model/prach_model/crc.py", "CRC8_POLY = 0x07", "CRC8_POLY = 0x05"),
    ("model/prach_model/combine.py", "re[antenna] = (cr * xr - ci * xi + half) >> PRODUCT_SHIFT",
     "re[antenna] = (cr * xr - ci * xi + half // 2) >> PRODUCT_SHIFT"),
]


def copy_tree(target):
    for part in ("model/prach_model", "tests/cases", "rtl/core/tables"):
        shutil.copytree(os.path.join(ROOT, part), os.path.join(target, part),
                        ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copy(os.path.join(ROOT, "tests/test_model.py"), os.path.join(target, "tests"))


def run_tests(target):
    env = dict(os.environ, PYTHONPATH=os.path.join(target, "model"), PYTHONDONTWRITEBYTECODE="1")
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider",
                             os.path.join(target, "tests", "test_model.py")],
                            env=env, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else result.stderr.strip()


def main():
    caught = 0
    with tempfile.TemporaryDirectory() as scratch:
        clean = os.path.join(scratch, "clean")
        copy_tree(clean)
        code, summary = run_tests(clean)
        print("unmodified copy: exit %d, %s" % (code, summary))
        if code != 0:
            print("the unmodified copy must pass")
            return 1

        for number, (path, original, planted) in enumerate(FAULTS):
            target = os.path.join(scratch, "fault%d" % number)
            copy_tree(target)
            full = os.path.join(target, path)
            with open(full) as f:
                text = f.read()
            if text.count(original) != 1:
                print("fault %d: text not found once in %s" % (number, path))
                return 1
            with open(full, "w") as f:
                f.write(text.replace(original, planted))
            code, summary = run_tests(target)
            verdict = "caught" if code == 1 else "MISSED"
            print("fault %d %s: %r -> %r: exit %d, %s, %s" % (number, path, original, planted, code,
                                                              summary, verdict))
            caught += code == 1
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
