"""Moves the bench's largest C++ files to Verilator's slow classes.

The bench's top module becomes one C++ file of about 10 MB, which the
compiler takes minutes to optimise; as a slow class it is built without
optimisation in seconds and runs about as fast, since the bench's own code
is little of the run time. Usage: slow_classes.py CLASSES_MK MIN_BYTES.
"""
import pathlib
import re
import sys

def main():
    classes = pathlib.Path(sys.argv[1])
    limit = int(sys.argv[2])
    text = classes.read_text()
    match = re.search(r"^VM_CLASSES_FAST \+= \\\n((?:[ \t]+.*\\\n)*)", text, re.M)
    if not match:
        print(f"slow_classes: no VM_CLASSES_FAST list in {classes}")
        return 1
    names = [line.strip().rstrip("\\").strip() for line in match.group(1).splitlines()]
    moved = [name for name in names if (classes.parent / f"{name}.cpp").stat().st_size > limit]
    kept = [name for name in names if name not in moved]
    fast = "VM_CLASSES_FAST += \\\n" + "".join(f"  {name} \\\n" for name in kept)
    text = text[:match.start()] + fast + text[match.end():]
    text += "".join(f"VM_CLASSES_SLOW += {name}\n" for name in moved)
    classes.write_text(text)
    print(f"slow_classes: {len(moved)} of {len(names)} fast classes moved: {' '.join(moved)}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
