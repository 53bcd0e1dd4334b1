# fails: 1 2 3 4 5
"""Bad input of make mbist-defect-fails: the BIST collar without the compare
of its five buffer macros.

Edits the copy of rtl/ given as the only argument: the statement that sets
mismatch[macro] for macros 1 to 5 becomes an empty one, so that their fail
flags never set. The MBIST defect runs on macros 1 to 5 must then fail, and
the run on the queue macro, whose compare is kept, must pass. Exits 1 when the
statement is not found exactly once.
"""
import pathlib
import sys

STATEMENT = "mismatch[macro] = compare_buffer_q & (|(macro_read_data[macro] ^ expected));"

def main():
    collar = pathlib.Path(sys.argv[1]) / "common" / "mcfe_bist_collar.sv"
    text = collar.read_text()
    if text.count(STATEMENT) != 1:
        print(f"mbist_collar_no_compare: the buffer compare is not found exactly once in {collar}")
        return 1
    collar.write_text(text.replace(STATEMENT, ";"))
    return 0

if __name__ == "__main__":
    sys.exit(main())
