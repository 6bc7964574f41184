import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_diff"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIBRARY / name for name in (
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
)]
KINDS = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R",
         "AOI22x1_ASAP7_75t_R", "OAI22x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R",
         "SDFHx1_ASAP7_75t_L"]


def eco_diff(work, new, *options):
    command = [sys.executable, str(ROOT / "scripts" / "eco_diff.py"), "--base", str(CASES / "base.txt"),
               "--new", str(CASES / new), "--liberty", *map(str, LIBERTY), "--kinds", *KINDS,
               "--constant", "scan_en=0", "--ignore", "port:scan_out", "--vectors", "256", "--work", str(work), *options]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def patch_lines(path):
    return [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]


class EcoDiff(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def test_same_function_gives_empty_patch(self):
        out = self.work / "patch.txt"
        run = eco_diff(self.work, "new_same.v", "--out", str(out))
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("changed points: 0 of 12", run.stdout)
        self.assertIn("proof of 12 points: equivalent", run.stdout)
        self.assertEqual(patch_lines(out), [])

    def test_reset_term_removed_by_one_rewire(self):
        # The start loses its reset term: the three registers it loads change, and one pin of the start's gate
        # moving to the spare tie net mends all three without a new gate.
        out = self.work / "patch.txt"
        run = eco_diff(self.work, "new_changed.v", "--out", str(out))
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("changed points: 3 of 12", run.stdout)
        self.assertIn("proof of 12 points: equivalent", run.stdout)
        self.assertEqual(patch_lines(out), ["rewire g_start A base:spare_high"])

    def test_hand_written_patch_passes(self):
        run = eco_diff(self.work, "new_changed.v", "--check", str(CASES / "right.patch.txt"))
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("PASS eco diff check", run.stdout)

    def test_rarely_wrong_patch_fails_the_proof(self):
        # The substitute net is low on one input vector in a million, which the simulation misses.
        run = eco_diff(self.work, "new_changed.v", "--check", str(CASES / "wrong.patch.txt"))
        self.assertEqual(run.returncode, 1, run.stdout + run.stderr)
        self.assertIn("simulation of 256 vectors: 0 points differ", run.stdout)
        self.assertIn("proof of 12 points: not equivalent", run.stdout)
        self.assertIn("disproved: reg:u_busy/next", run.stdout)
        self.assertIn("FAIL eco diff check", run.stdout)

    def test_gate_outside_the_spare_kinds_is_refused(self):
        patch = self.work / "foreign.patch.txt"
        patch.write_text("gate eco2_g1 AND2x2_ASAP7_75t_R A=base:go B=base:busy_n Y=new:eco2_n1\n"
                         "rewire g_start A new:eco2_n1\n")
        run = eco_diff(self.work, "new_changed.v", "--check", str(patch))
        self.assertEqual(run.returncode, 1, run.stdout + run.stderr)
        self.assertIn("is not a spare kind", run.stdout)

    def test_unused_new_gate_is_reported(self):
        patch = self.work / "unused.patch.txt"
        patch.write_text("gate eco2_g1 BUFx2_ASAP7_75t_R A=base:y_internal Y=new:eco2_n1\n"
                         "rewire g_start A base:spare_high\n")
        run = eco_diff(self.work, "new_changed.v", "--check", str(patch))
        self.assertEqual(run.returncode, 1, run.stdout + run.stderr)
        self.assertIn("new gate eco2_g1 drives nothing used", run.stdout)

    def test_dead_cell_still_in_use_is_refused(self):
        patch = self.work / "dead.patch.txt"
        patch.write_text("rewire g_start A base:spare_high\ndead g_y\n")
        run = eco_diff(self.work, "new_changed.v", "--check", str(patch))
        self.assertEqual(run.returncode, 1, run.stdout + run.stderr)
        self.assertIn("listed dead but still used: g_y", run.stdout)

if __name__ == "__main__":
    unittest.main()
