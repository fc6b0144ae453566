#!/usr/bin/env python3
"""Build the release 1.0 core with a maximum-length stage added to the classifier and
nothing else changed, and require the DR-27 cases of the unit testbench to fail on it."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
RELEASE = "158b699"
# the release core has no statistics slice, so stream_slice.sv is not among its files
CORE_FILES = ["rtl/pkg/olt_pkg.sv", "rtl/common/ram_sdp.sv", "rtl/core/core_pkg.sv",
              "rtl/core/core_small_fifo.sv", "rtl/core/core_rr_arbiter.sv", "rtl/core/core_grant.sv",
              "rtl/core/core_classifier.sv", "rtl/core/core_port_engine.sv", "rtl/core/core_write_engine.sv",
              "rtl/core/core_pipeline.sv"]

# The table is read with the T-CONT of the forwarded state in stage C and compared
# in a new stage D, so decide and write move a cycle later. Spacing and forwarding
# stay as they were.
EDITS = [
    ("logic i_valid, a_valid, b_valid, c_valid, e_valid, f_valid;",
     "logic i_valid, a_valid, b_valid, c_valid, d_valid, e_valid, f_valid;"),
    ("!c_valid && !e_valid",
     "!c_valid && !d_valid && !e_valid"),
    ("      c_valid <= 1'b0;\n      e_valid <= 1'b0;",
     "      c_valid <= 1'b0;\n      d_valid <= 1'b0;\n      e_valid <= 1'b0;"),
    ("      c_valid <= b_valid;\n      e_valid <= c_valid;",
     "      c_valid <= b_valid;\n      d_valid <= c_valid;\n      e_valid <= d_valid;"),
]

STAGE_D = """  // stage D: maximum frame length of the latched T-CONT
  logic [13:0] max_rdata;
  frame_len_t  d_limit;

  ram_sdp #(.WIDTH(14), .DEPTH(TCONTS)) max_ram (
    .clk,
    .we    (1'b0),
    .waddr ('0),
    .wdata ('0),
    .re    (c_valid),
    .raddr ({c_port, cur.tcont}),
    .rdata (max_rdata)
  );

  assign d_limit = max_rdata == 14'd0 || max_rdata > 14'd9216 ? 14'd9216 :
                   max_rdata < 14'd64 ? 14'd64 : max_rdata;

  ctx_state_t  d_cur;
  ctx_config_t d_cur_cfg, d_wcfg;
  logic        d_stale, d_hit, d_aged, d_oversize, d_runt_later, d_remapped, d_short, d_last, d_has_ctx;
  frame_len_t  d_bytes_after;
  op_t         d_op;
  port_t       d_port;
  logic [7:0]  d_ctx_lo;
  logic [11:0] d_len;
  logic [3:0]  d_pid_hi;

"""

STAGE_E_COPY = """
  always_ff @(posedge clk) begin
    e_cur         <= d_cur;
    e_cur_cfg     <= d_cur_cfg;
    e_stale       <= d_stale;
    e_hit         <= d_hit;
    e_aged        <= d_aged;
    e_oversize    <= d_oversize || d_bytes_after > d_limit;
    e_runt_later  <= d_runt_later;
    e_remapped    <= d_remapped;
    e_bytes_after <= d_bytes_after;
    e_short       <= d_short;
    e_op      <= d_op;
    e_port    <= d_port;
    e_ctx_lo  <= d_ctx_lo;
    e_len     <= d_len;
    e_last    <= d_last;
    e_pid_hi  <= d_pid_hi;
    e_wcfg    <= d_wcfg;
    e_has_ctx <= d_has_ctx;
  end
"""


def with_stage(text):
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"edit does not fit the release classifier: {old!r}")
        text = text.replace(old, new)
    marker = "  // stage E: decide and write back\n"
    start = text.index(marker)
    block_start = text.index("  always_ff @(posedge clk) begin\n    e_cur ", start)
    block_end = text.index("  end\n", block_start) + len("  end\n")
    block = text[block_start:block_end]
    staged = "\n".join(line.replace("    e_", "    d_", 1) if line.startswith("    e_") else line
                       for line in block.split("\n"))
    return text[:start] + STAGE_D + text[start:block_start] + staged + STAGE_E_COPY + text[block_end:]


def main():
    work = pathlib.Path(sys.argv[1])
    for name in CORE_FILES:
        text = subprocess.run(["git", "-C", str(ROOT), "show", f"{RELEASE}:{name}"], check=True,
                              capture_output=True, text=True).stdout
        if name.endswith("core_classifier.sv"):
            text = with_stage(text)
        (work / name).parent.mkdir(parents=True, exist_ok=True)
        (work / name).write_text(text)
    built = subprocess.run(
        ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O2", "--assert", "-Wno-fatal", "-Wno-UNUSEDPARAM",
         "-CFLAGS", "-O1", "--Mdir", str(work / "obj"), "-o", "tb_core", "--top-module", "core_pipeline"]
        + [str(work / name) for name in CORE_FILES] + [str(ROOT / "tests/unit/core/tb_core.cpp")],
        capture_output=True, text=True)
    if built.returncode != 0:
        sys.exit(f"the copy does not build:\n{built.stderr[-2000:]}")
    failed = []
    for case in ("dr27_stale", "dr27_aged", "dr27_write"):
        ran = subprocess.run([str(work / "obj" / "tb_core"), case], capture_output=True, text=True, timeout=900)
        (work / f"{case}.log").write_text(ran.stdout)
        errors = [line for line in ran.stdout.splitlines() if line.startswith("ERROR")]
        summary = [line for line in ran.stdout.splitlines() if line.startswith(("dr27", "FAIL", "PASS"))]
        print(f"{case}: {'fails' if ran.returncode else 'passes'}")
        for line in errors[:3] + summary:
            print(f"  {line}")
        if ran.returncode:
            failed.append(case)
    if "dr27_stale" not in failed:
        sys.exit("the stale-visit case passes on the copy")


if __name__ == "__main__":
    main()
