"""Shared parts of the project's gate-level checks (reset X and scan shift).

Each check prints its lines with its own prefix and fails through its own
fail(); these helpers take that function, so that a missing tool, file or
log line always ends the check as a failure.
"""

import os
import re
import shlex
import subprocess

KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]


def simulator(fail):
    """The simulator's command line, from SIMULATOR (tools/tools.mk)."""
    command = shlex.split(os.environ.get("SIMULATOR", ""))
    if not command:
        fail("SIMULATOR is not set (tools/tools.mk)")
    return command


def model_folder(fail):
    """The kit's cell models, each of which must exist."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    folder = os.path.join(platform, "verilog/stdcell")
    for name in KIT_MODELS:
        if not os.path.isfile(os.path.join(folder, name)):
            fail(f"missing cell model {os.path.join(folder, name)}")
    return folder


def rvt_copy(path, out, index):
    """A copy of a netlist with every cell named as its RVT twin, since the
    kit has models of its RVT cells only."""
    renamed = os.path.join(out, f"rvt{index}_{os.path.basename(path)}")
    with open(path) as netlist:
        text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", netlist.read())
    with open(renamed, "w") as netlist:
        netlist.write(text)
    return renamed


def write_listing(path, top, lines, sources, folder):
    """The simulator's argument file: the top, extra lines, the sources and
    the kit's cell models as a library."""
    with open(path, "w") as listing:
        listing.write(f"-top {top}\n")
        for line in lines:
            listing.write(line + "\n")
        for source in sources:
            listing.write(os.path.abspath(source) + "\n")
        for name in KIT_MODELS:
            listing.write("-v " + os.path.join(folder, name) + "\n")


def run(command, log_path, time_limit, fail, prefix):
    """Runs the simulator into its log; returns the exit status and the log's lines."""
    print(f"{prefix}: {' '.join(command)}, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=time_limit)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {time_limit} s")
    except OSError as error:
        fail(f"cannot start the simulator: {error.strerror}")
    with open(log_path) as log:
        return result.returncode, log.read().splitlines()
