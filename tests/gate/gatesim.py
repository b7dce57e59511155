import os
import re
import subprocess
import sys
import time
from pathlib import Path

TESTS = Path(__file__).resolve().parent


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def kit_models(work):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    cells = [kit / "sky130_fd_sc_hd/verilog/primitives.v", kit / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
    srams = [kit / "sky130_sram_macros/verilog" / f"{name}.v"
             for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")]
    for path in cells + srams:
        if not path.is_file():
            fail(f"no model {path}")

    # The SRAM models print every access unless VERBOSE is 0. Icarus also wants the memory
    # declared ahead of those prints, so the declaration is moved up to the first register.
    quiet = work / "sram_models.v"
    text = "".join(path.read_text() for path in srams)
    text, cleared = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
    memory = re.compile(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", re.M)
    text, moved = memory.subn("", text)
    text = re.sub(r"^(\s*reg\s+csb0_reg;)", r"reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\1", text, flags=re.M)
    if cleared != len(srams) or moved != len(srams):
        fail("SRAM models differ from the form expected")
    quiet.write_text(text)
    return cells + [quiet]


def simulate(work, top, sources, timeout):
    binary = work / f"{top}.vvp"
    log = work / f"{top}.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top,
               "-I", str(work), "-o", str(binary)] + [str(path) for path in sources]
    start = time.time()
    with open(log, "w") as out:
        try:
            built = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail("iverilog not found")
        except subprocess.TimeoutExpired:
            fail(f"iverilog took over {timeout} s")
        if built.returncode != 0:
            fail(f"iverilog exit {built.returncode}, see {log}")
        compiled = time.time()
        try:
            ran = subprocess.run(["vvp", "-n", str(binary)], stdout=out, stderr=subprocess.STDOUT,
                                 timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"vvp took over {timeout} s, see {log}")
        if ran.returncode != 0:
            fail(f"vvp exit {ran.returncode}, see {log}")
    print(f"compile {compiled - start:.0f} s, simulation {time.time() - compiled:.0f} s, log {log}")
    return log.read_text().splitlines()
