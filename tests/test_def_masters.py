import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "def_masters.py"
CASES = ROOT / "tests" / "cases" / "def_masters"
BASE = CASES / "base.def"


def compare(after, *options, before=BASE):
    result = subprocess.run([sys.executable, str(SCRIPT), str(before), str(after), *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


class DefMasters(unittest.TestCase):
    # PASSING CASES
    def test_same_file(self):
        status, output = compare(BASE)
        self.assertEqual(status, 0, output)
        self.assertIn("masters changed: 0 (SLVT to LVT 0, LVT to RVT 0, SLVT to RVT 0)", output)
        self.assertIn("def_masters PASS", output)

    def test_flavour_swap(self):
        with tempfile.TemporaryDirectory() as folder:
            table = Path(folder) / "swaps.tsv"
            status, output = compare(CASES / "swap.def", "--table", str(table))
            self.assertEqual(status, 0, output)
            self.assertIn("masters changed: 1 (SLVT to LVT 1, LVT to RVT 0, SLVT to RVT 0)", output)
            self.assertEqual(table.read_text().splitlines(),
                             ["component\tbefore\tafter", "u_inv\tINVx1_ASAP7_75t_SL\tINVx1_ASAP7_75t_L"])

    def test_rewrapped_lines(self):
        status, output = compare(CASES / "reflowed.def")
        self.assertEqual(status, 0, output)
        self.assertIn("masters changed: 1 (SLVT to LVT 1", output)

    # FAILING CASES
    def test_moved_cell(self):
        status, output = compare(CASES / "moved.def")
        self.assertEqual(status, 1, output)
        self.assertIn("components moved: 1", output)
        self.assertIn("component u_nand: + PLACED ( 1620 810 ) FS  became  + PLACED ( 1674 810 ) FS", output)
        self.assertIn("def_masters FAIL: 1 difference", output)

    def test_changed_wire(self):
        status, output = compare(CASES / "wire.def")
        self.assertEqual(status, 1, output)
        self.assertIn("NETS changed: 1", output)
        self.assertIn("NETS n_inv:", output)

    def test_removed_component(self):
        status, output = compare(CASES / "removed.def")
        self.assertEqual(status, 1, output)
        self.assertIn("components removed: 1", output)
        self.assertIn("component u_buf (BUFx2_ASAP7_75t_R) only before", output)

    def test_other_cell(self):
        status, output = compare(CASES / "other_cell.def")
        self.assertEqual(status, 1, output)
        self.assertIn("masters replaced by another cell: 1", output)
        self.assertIn("INVx1_ASAP7_75t_SL became INVx2_ASAP7_75t_SL", output)

    def test_missing_section(self):
        status, output = compare(CASES / "no_specialnets.def")
        self.assertEqual(status, 1, output)
        self.assertIn("section SPECIALNETS only before", output)
        status, output = compare(BASE, before=CASES / "no_specialnets.def")
        self.assertEqual(status, 1, output)
        self.assertIn("section SPECIALNETS only after", output)

    def test_fault_script(self):
        with tempfile.TemporaryDirectory() as folder:
            moved = Path(folder) / "moved.def"
            result = subprocess.run([sys.executable, str(ROOT / "tests" / "faults" / "moved_cell.py"), str(BASE),
                                     str(moved)], capture_output=True, text=True, timeout=60)
            self.assertEqual(result.returncode, 0, result.stderr)
            status, output = compare(moved)
        self.assertEqual(status, 1, output)
        self.assertIn("component u_inv: + PLACED ( 1080 540 ) N  became  + PLACED ( 1134 540 ) N", output)

    # UNREADABLE INPUTS
    def test_truncated_file(self):
        status, output = compare(CASES / "truncated.def")
        self.assertEqual(status, 2, output)
        self.assertIn("can't compare", output)
        self.assertIn("file ends inside", output)

    def test_missing_file(self):
        status, output = compare(CASES / "absent.def")
        self.assertEqual(status, 2, output)
        self.assertIn("can't compare", output)


if __name__ == "__main__":
    unittest.main()
