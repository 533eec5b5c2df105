#!/usr/bin/env python3
"""Proofs of the mutant survivors"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# Mutants as sign-off drew them, each as one edit of the release's sources
MUTANTS = {
    "pair-11": {
        "file": "rtl/pair/rfc_coef_ram.sv",
        "old": ".wen_in    (write_enable),",
        "new": ".wen_in    (1'b1),",
        "change": "u_lms.write_enable_q stuck at 1 at pin wen_in of u_lms.u_coef_ram.u_macro",
    },
    "pair-17": {
        "file": "rtl/common/rfc_ring_node.sv",
        "old": "assign in_progress = access_open || ack_sync;",
        "new": "assign in_progress = 1'b0 || ack_sync;",
        "change": ("u_ring_node.access_open stuck at 0 in 'access_open || ack_sync', "
                   "in the logic of u_ring_node.in_progress"),
    },
    "pair-96": {
        "file": "rtl/common/rfc_ring_node.sv",
        "old": "outcome     <= access_busy ? OUTCOME_BUSY : OUTCOME_DONE;",
        "new": "outcome     <= outcome_t'((access_busy ? OUTCOME_BUSY : OUTCOME_DONE) & 2'b01);",
        "change": ("bit 1 of 'access_busy ? OUTCOME_BUSY : OUTCOME_DONE' stuck at 0 in "
                   "'end else if (complete) begin', in the logic of u_ring_node.outcome"),
    },
    "pair-99": {
        "file": "rtl/common/rfc_cfg_port.sv",
        "old": ("      bus_write <= access_write;\n"
                "      bus_addr  <= access_addr;\n"
                "      bus_wdata <= access_wdata;\n"
                "    end\n"),
        "new": ("      bus_write <= access_write;\n"
                "      bus_wdata <= access_wdata;\n"
                "    end\n"
                "    if (!start) begin\n"
                "      bus_addr  <= access_addr;\n"
                "    end\n"),
        "change": ("u_cfg_port.start inverted as the condition of 'if (start) begin', "
                   "in the logic of u_cfg_port.bus_addr"),
    },
    "top-3": {
        "file": "rtl/top/rfc_step_schedule.sv",
        "old": "      step    <= 4'd0;\n      running <= 1'b0;\n",
        "new": ("      step    <= 4'd0;\n"
                "      running <= start ? (step_init != step_final) : stop ? 1'b0 : "
                "move ? (step_next != step_final) : running;\n"),
        "change": ("u_cfg_port.u_request_sync.reset_n stuck at 1 in 'if (!reset_n) begin', "
                   "in the logic of u_step2.running"),
    },
    "top-93": {
        "file": "rtl/pair/rfc_lms.sv",
        "old": "assign read_enable  = move | fetch;",
        "new": "assign read_enable  = 1'b1;",
        "change": "u_pair2.u_lms.u_coef_ram.read_enable stuck at 1",
    },
    "top-103": {
        "file": "rtl/common/rfc_ring_node.sv",
        "old": ("      ring_out_data  <= 8'd0;\n"
                "      ring_out_frame <= 1'b0;\n"),
        "new": ("      ring_out_data  <= 8'd0;\n"
                "      ring_out_frame <= ring_in_frame;\n"),
        "change": ("u_pair2.u_ring_node.u_ack_sync.reset_n stuck at 1 in 'if (!reset_n) begin', "
                   "in the logic of u_pair2.u_ring_node.ring_out_frame"),
    },
}

# Self-tests of each proof: mutants of the same level that change an
# output, and the survivor itself without the hold that its proof needs
# (scan_en or test_mode free, or ring_clk as fast as clk). A ratio proof
# finds only short traces in good time, so its bad mutants act soon after
# reset.
SELFTESTS = {
    "pair-11": [{
        "file": "rtl/pair/rfc_coef_ram.sv",
        "old": ".wen_in    (write_enable),",
        "new": ".wen_in    (!write_enable),",
        "change": "write_enable inverted at pin wen_in of u_coef_ram.u_macro",
    }, {
        "survivor": True,
        "defines": ["SCAN_FREE"],
        "change": "the survivor with scan_en free",
    }],
    "pair-17": [{
        "file": "rtl/common/rfc_ring_node.sv",
        "old": "      access_req <= 1'b0;\n",
        "new": "      access_req <= 1'b1;\n",
        "change": "reset value of u_ring_node.access_req inverted",
        "step": "comparison",
    }, {
        "survivor": True,
        "ring_half": 1,
        "change": "the survivor with ring_clk at the rate of clk",
        "step": "condition",
    }],
    "pair-96": [{
        "file": "rtl/common/rfc_ring_node.sv",
        "old": "      ring_out_data  <= 8'd0;\n",
        "new": "      ring_out_data  <= 8'd1;\n",
        "change": "bit 0 of u_ring_node.ring_out_data's reset value inverted",
        "step": "comparison",
    }, {
        "survivor": True,
        "ring_half": 1,
        "change": "the survivor with ring_clk at the rate of clk",
        "step": "condition",
    }],
    "pair-99": [{
        "file": "rtl/common/rfc_cfg_port.sv",
        "old": "      bus_addr  <= access_addr;\n",
        "new": "      bus_addr  <= {access_addr[15:1], !access_addr[0]};\n",
        "change": "bit 0 of u_cfg_port.bus_addr inverted at its load",
        "step": "comparison",
    }, {
        "survivor": True,
        "ring_half": 1,
        "change": "the survivor with ring_clk at the rate of clk",
        "step": "comparison",
    }],
    "top-3": [{
        "file": "rtl/top/rfc_step_schedule.sv",
        "old": "      step    <= 4'd0;\n",
        "new": "      step    <= 4'd1;\n",
        "change": "reset value of the step changed to 1",
    }, {
        "survivor": True,
        "defines": ["SHORT_RESET"],
        "change": "the survivor with a core reset of one edge",
    }],
    "top-93": [{
        "file": "rtl/pair/rfc_lms.sv",
        "old": "assign read_enable  = move | fetch;",
        "new": "assign read_enable  = move;",
        "change": "fetch dropped from the coefficient regfile's read enable",
    }, {
        "survivor": True,
        "defines": ["SCAN_FREE"],
        "change": "the survivor with scan_en free",
    }],
    "top-103": [{
        "file": "rtl/common/rfc_ring_node.sv",
        "old": "      read_buffer <= 32'd0;\n",
        "new": "      read_buffer <= read_buffer;\n",
        "change": "ring reset of u_pair2's read buffer lost",
    }, {
        "survivor": True,
        "defines": ["TEST_MODE_FREE"],
        "change": "the survivor with test_mode free",
    }],
}

PAIR_SOURCES = ["rtl/common/*.sv", "rtl/pair/*.sv"]
TIMEOUT_SECONDS = 1800

# The node passes the port's read data on without looking at it, so the
# node proofs take it free
RING_CUT = "pair_shadow/w:dut.u_cfg_port.access_rdata"

# Levels of the proofs and the inputs that each holds. A miter compares two
# copies of one module from one start; a ratio proof runs the whole partition
# at the specified clock ratio beside a copy of the mutated module.
RATIO_HELD = "scan_en and test_mode at 0, ring_clk of {ring}"
CASES = {
    "pair-11": {
        "level": "rfc_coef_ram",
        "kind": "miter",
        "harness": "coef_ram_write.sv",
        "held": "scan_en at 0",
        "top": "coef_ram_write",
        "sources": ["rtl/common/rfc_clock_gate.sv", "rtl/pair/rfc_coef_ram.sv"],
        "multiclock": True,
        "depth": 4,
        "selftest_depth": 12,
    },
    "pair-17": {
        "level": "rfc_pair",
        "kind": "ratio",
        "harness": "pair_shadow.sv",
        "top": "pair_shadow",
        "defines": ["SHADOW_NODE"],
        "steps": ["condition", "comparison"],
        "sources": PAIR_SOURCES,
        "cut": [RING_CUT],
    },
    "pair-96": {
        "level": "rfc_pair",
        "kind": "ratio",
        "harness": "pair_shadow.sv",
        "top": "pair_shadow",
        "defines": ["SHADOW_NODE", "MUTANT_BUSY"],
        "steps": ["condition", "comparison"],
        "induction_depth": 6,
        "sources": PAIR_SOURCES,
        "cut": [RING_CUT],
    },
    "pair-99": {
        "level": "rfc_pair",
        "kind": "ratio",
        "harness": "pair_shadow.sv",
        "top": "pair_shadow",
        "defines": ["SHADOW_PORT"],
        "steps": ["comparison"],
        "sources": PAIR_SOURCES,
        "cut": [],
    },
    "top-3": {
        "level": "rfc_step_schedule",
        "kind": "miter",
        "harness": "step_reset.sv",
        "held": "a core reset of two edges or more",
        "top": "step_reset",
        "sources": ["rtl/top/rfc_step_schedule.sv"],
        "multiclock": False,
        "depth": 4,
        "selftest_depth": 12,
    },
    "top-93": {
        "level": "rfc_lms",
        "kind": "miter",
        "harness": "lms_read.sv",
        "held": "scan_en at 0",
        "top": "lms_read",
        "sources": ["rtl/common/rfc_clock_gate.sv", "rtl/pair/rfc_coef_ram.sv",
                    "rtl/pair/rfc_lms.sv"],
        "multiclock": True,
        "depth": 4,
        "selftest_depth": 12,
    },
    "top-103": {
        "level": "ring nodes of u_pair1 to u_pair3",
        "kind": "miter",
        "harness": "ring_chain.sv",
        "held": "test_mode at 0",
        "top": "ring_chain",
        "sources": ["rtl/common/rfc_reset_sync.sv", "rtl/common/rfc_sync.sv",
                    "rtl/common/rfc_ring_node.sv"],
        "multiclock": False,
        "depth": 6,
        "selftest_depth": 24,
    },
}


def mutate(src, out, edit):
    """Write the edited file with its modules renamed *_mutant."""
    text = (src / edit["file"]).read_text()
    count = text.count(edit["old"])
    if count != 1:
        raise SystemExit(f"survivors: the edit of {edit['file']} matches {count} times, not once")
    text = text.replace(edit["old"], edit["new"])
    for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
        text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
    out.mkdir(parents=True, exist_ok=True)
    path = out / pathlib.Path(edit["file"]).name
    path.write_text(text)
    return path


def sources(src, patterns):
    """The release's files for the patterns, in order."""
    files = []
    for pattern in patterns:
        files += sorted(src.glob(pattern))
    return files


def write_job(name, case, src, folder, edit, selftest, ring_half, step, test_defines):
    mutant = mutate(src, folder / "mutant", edit)
    files = [HERE / "models.sv"] + sources(src, case["sources"]) + [mutant, HERE / case["harness"]]
    defines = [f"-D {define}" for define in case.get("defines", []) + test_defines]
    if step == "condition":
        defines.append("-D CONDITION")

    # A self-test drops the invariants and looks for an output that differs.
    # A ratio proof's comparison runs by induction where the harness
    # compares the whole state of the two copies, else by PDR.
    script = []
    if case["kind"] == "miter":
        engine = "smtbmc yices"
        multiclock = "on" if case["multiclock"] else "off"
        if selftest:
            mode, depth = "bmc", case["selftest_depth"]
            defines.append("-D OUTPUTS_ONLY")
        else:
            mode, depth = "prove", case["depth"]
    else:
        engine, multiclock, mode, depth = "abc pdr", "on", "prove", None
        if selftest:
            defines.append("-D OUTPUTS_ONLY")
        elif step == "comparison" and "induction_depth" in case:
            engine, depth = "smtbmc yices", case["induction_depth"]
        script.append(f"read_verilog -formal {HERE / 'ratio_clocks.v'}")
        if ring_half:
            defines.append(f"-G RING_HALF_MIN={ring_half} -G RING_HALF_MAX={ring_half}")
    script.append(f"read_slang {' '.join(defines)} --top {case['top']} " + " ".join(str(f) for f in files))
    script.append(f"prep -flatten -top {case['top']}")
    for cut in case.get("cut", []):
        script.append(f"cutpoint {cut}")
    script.append("setundef -undriven -anyseq")

    # A proof that runs past the limit ends as TIMEOUT, which fails
    lines = ["[options]", f"mode {mode}", f"timeout {TIMEOUT_SECONDS}"]
    if depth:
        lines.append(f"depth {depth}")
    lines += [f"multiclock {multiclock}", "", "[engines]", engine, "", "[script]"] + script + [""]
    job = folder / f"{name}.{step}.sby"
    job.write_text("\n".join(lines))
    return job


def failed_check(log, harness, kind):
    """The comparison that a failed run names, else None."""
    found = re.search(r"failed assertion \S+ at \S*?([\w.]+\.sv):(\d+)\.", log)
    if not found or found.group(1) != harness:
        return None
    line = (HERE / harness).read_text().splitlines()[int(found.group(2)) - 1]
    if kind == "miter":
        compared = re.search(r"assert \((gold_\w+) == gate_\w+\)", line)
        return compared.group(1)[len("gold_"):] if compared else None
    if "assert (!mutant_acts)" in line:
        return "the mutated term in use"
    compared = re.search(r"(shadow_\w+) ==", line)
    return compared.group(1)[len("shadow_"):] if compared else None


def run_step(name, case, src, folder, edit, selftest, ring_half, step, test_defines):
    folder.mkdir(parents=True)
    job = write_job(name, case, src, folder, edit, selftest, ring_half, step, test_defines)
    start = time.monotonic()
    result = subprocess.run(["sby", "-f", "-d", str(folder / "proof"), str(job)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    (folder / "sby.log").write_text(result.stdout)
    status = folder / "proof" / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    if verdict == "PASS" and result.returncode != 0:
        verdict = "ERROR"
    output = failed_check(result.stdout, case["harness"], case["kind"]) if verdict == "FAIL" else None
    return verdict, output, seconds, folder / "sby.log"


def run_case(name, src, out, selftest, variant):
    """Run one proof, or one self-test, step by step."""
    case = CASES[name]
    steps = case.get("steps", ["comparison"])
    if selftest:
        test = SELFTESTS[name][variant]
        edit = MUTANTS[name] if test.get("survivor") else test
        change, ring_half = test["change"], test.get("ring_half")
        test_defines = test.get("defines", [])
        steps = [test.get("step", "comparison")]
        folder = out / f"{name}.{variant + 1}"
    else:
        edit, change, ring_half = MUTANTS[name], MUTANTS[name]["change"], None
        test_defines = []
        folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    level = case["level"]
    if case["kind"] == "ratio":
        held = RATIO_HELD.format(ring="1 clk period" if ring_half == 1 else f"{ring_half or '9 to 12'} clk periods")
    else:
        held = case["held"]
    for define, freed in [("SCAN_FREE", "scan_en"), ("TEST_MODE_FREE", "test_mode")]:
        if define in test_defines:
            held = held.replace(f"{freed} at 0", f"{freed} free")
    level += f", {held}"
    results = []
    for step in steps:
        where = folder / step if len(steps) > 1 else folder
        results.append((step,) + run_step(name, case, src, where, edit, selftest, ring_half, step, test_defines))
    return name, level, change, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prove", "selftest"])
    parser.add_argument("--src", default="build/lp/src")
    parser.add_argument("--out", default="build/survivors")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    src = pathlib.Path(args.src).resolve()
    out = pathlib.Path(args.out).resolve()
    names = args.cases or list(CASES)
    selftest = args.action == "selftest"
    tag = "selftest-survivors" if selftest else "prove-survivors"
    for name in names:
        if name not in CASES:
            raise SystemExit(f"{tag}: no case {name}")
    if shutil.which("sby") is None:
        print(f"{tag}: FAIL, sby is not installed")
        return 1

    # Run the cases with at most --threads solvers at a time. A miter proof
    # runs its base case and its induction side by side, so a proof counts
    # two.
    jobs = args.threads if selftest else max(1, args.threads // 2)
    print(f"{tag}: {len(names)} cases on {src}, {jobs} at a time")
    failed = 0
    runs = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        if selftest:
            work = [(name, variant) for name in names for variant in range(len(SELFTESTS[name]))]
        else:
            work = [(name, 0) for name in names]
        jobs = [pool.submit(run_case, name, src, out, selftest, variant) for name, variant in work]
        for job in concurrent.futures.as_completed(jobs):
            name, level, change, results = job.result()
            for step, verdict, output, seconds, log in results:
                if selftest:
                    good = output is not None
                    word = f"caught at {output}" if good else f"NOT CAUGHT ({verdict})"
                else:
                    good = verdict == "PASS"
                    word = "proved" if good else f"NOT PROVED ({verdict})"
                failed += not good
                runs += 1
                print(f"{tag}: {name} {step} at {level}: {change}: {word} in {seconds:.1f} s, log {log}")
                sys.stdout.flush()

    if failed:
        print(f"{tag}: FAIL, {failed} of {runs} runs")
        return 1
    print(f"{tag}: PASS, {runs} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
