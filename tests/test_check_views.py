import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Three small views of one block: each corner has its own axes and scales the delays by its own factor.
CORNERS = {"fast": (0.6, [0, 10, 40], [1, 4, 16]),
           "typical": (0.8, [0, 20, 80], [1, 8, 32]),
           "slow": (1.0, [0, 20, 80, 160], [1, 8, 32])}


def view(name, scale, slews, loads):
    join = lambda values: ",".join(f"{v:g}" for v in values)
    rows = ",\\\n".join('"' + join(scale * (100 + 0.5 * a + 2 * b) for b in loads) + '"' for a in slews)
    latency = lambda base: '"' + join(scale * (base + 0.2 * a) for a in slews) + '"'
    return f'''library(case_{name}) {{
  lu_table_template(delay) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("{join(slews)}");
    index_2("{join(loads)}");
  }}
  lu_table_template(latency) {{
    variable_1 : related_pin_transition;
    index_1("{join(slews)}");
  }}
  cell(case_block) {{
    pin("clk") {{
      direction : input;
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(latency) {{
 values({latency(80)});
        }}
      }}
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(latency) {{
 values({latency(110)});
        }}
      }}
    }}
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {{
 values({rows});
        }}
        cell_fall(delay) {{
 values({rows});
        }}
      }}
    }}
  }}
}}
'''


class CheckViews(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = Path(self.folder.name)
        self.views = {}
        for name, (scale, slews, loads) in CORNERS.items():
            self.views[name] = self.work / f"{name}.lib"
            self.views[name].write_text(view(name, scale, slews, loads))

    def tearDown(self):
        self.folder.cleanup()

    def check(self, fast, typical, slow):
        run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_views.py"), str(fast), str(typical), str(slow)],
                             capture_output=True, text=True, timeout=60)
        return run.returncode, run.stdout + run.stderr

    def test_own_corners_pass(self):
        code, out = self.check(self.views["fast"], self.views["typical"], self.views["slow"])
        self.assertEqual(code, 0, out)
        self.assertIn("4 arc tables compared, 0 failures", out)

    def test_fast_view_with_slow_delays_fails(self):
        # The trap: a fast view written with the slow corner loaded carries the slow delays.
        code, out = self.check(self.views["slow"], self.views["typical"], self.views["slow"])
        self.assertEqual(code, 1, out)
        self.assertIn("4 failures", out)

    def test_slower_fast_arc_fails(self):
        text = self.views["fast"].read_text().replace("values(\"66,", "values(\"166,")
        self.assertIn("166,", text)
        self.views["fast"].write_text(text)
        code, out = self.check(self.views["fast"], self.views["typical"], self.views["slow"])
        self.assertEqual(code, 1, out)
        self.assertIn("clk//max_clock_tree_path/1/cell_rise", out)

    def test_missing_arc_fails(self):
        text = self.views["typical"].read_text().replace("rising_edge", "falling_edge")
        self.views["typical"].write_text(text)
        code, out = self.check(self.views["fast"], self.views["typical"], self.views["slow"])
        self.assertEqual(code, 1, out)
        self.assertIn("arcs differ", out)

    def test_no_arcs_fails(self):
        for name in CORNERS:
            text = self.views[name].read_text().replace("rising_edge", "combinational")
            text = text.replace("clock_tree_path", "clock_tree_length")
            self.views[name].write_text(text)
        code, out = self.check(self.views["fast"], self.views["typical"], self.views["slow"])
        self.assertEqual(code, 1, out)
        self.assertIn("holds no clock-to-output or latency arc", out)

    def test_values_that_do_not_fit_fail(self):
        text = self.views["slow"].read_text().replace('index_2("1,8,32")', 'index_2("1,8,32,64")')
        self.views["slow"].write_text(text)
        code, out = self.check(self.views["fast"], self.views["typical"], self.views["slow"])
        self.assertEqual(code, 1, out)
        self.assertIn("do not fit the template", out)

    def test_missing_view_fails(self):
        code, out = self.check(self.views["fast"], self.work / "none.lib", self.views["slow"])
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL", out)


if __name__ == "__main__":
    unittest.main()
