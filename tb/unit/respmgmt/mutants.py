#!/usr/bin/env python3
"""Runs the unit tests on copies of the RTL with one planted fault each, and
fails unless every fault is caught."""
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

FAULTS = [
    ("nak_syndrome", "resp/resp_builder.v", "resp",
     "KIND_NAK_SEQ: result_syndrome = 8'h60;", "KIND_NAK_SEQ: result_syndrome = 8'h62;"),
    ("icrc_mask", "resp/resp_builder.v", "resp",
     ".crc_in(crc_fixed[4]), .data(32'hFF11FFFF)", ".crc_in(crc_fixed[4]), .data(32'h4011FFFF)"),
    ("cnp_becn", "resp/resp_builder.v", "resp",
     "frame_word = {pkey, cnp ? 8'h40 : 8'h00, dest_qpn[23:16]};", "frame_word = {pkey, 8'h00, dest_qpn[23:16]};"),
    ("cnp_dscp", "resp/resp_builder.v", "resp",
     "dscp      <= pend_cnp ? ecn_dscp : 6'd0;", "dscp      <= 6'd0;"),
    ("cnp_icrc_length", "resp/resp_builder.v", "resp", "32'h45FF003C", "32'h45FF0030"),
    ("cnp_after_response", "resp/resp_builder.v", "resp",
     "pend_cnp  <= ackres_cnp;", "pend_cnp  <= ackres_cnp && !result_sends;"),
    ("read_throttle", "resp/resp_builder.v", "resp",
     "tx_room      <= (tx_frames <= 6'd2);", "tx_room      <= (tx_frames <= 6'd3);"),
    ("read_throttle_tight", "resp/resp_builder.v", "resp",
     "tx_room      <= (tx_frames <= 6'd2);", "tx_room      <= (tx_frames == 6'd0);"),
    ("cnp_event", "resp/resp_builder.v", "resp", "assign ev_cnp  = ev_sent && frm_cnp;", "assign ev_cnp  = 1'b0;"),
    ("reset_load", "mgmt/mgmt_handshake.v", "mgmt",
     "if (!dst_rst_n || dst_finish)", "if (dst_finish)"),
    ("lfsr_tap", "mgmt/mgmt_stats.v", "mgmt",
     "~(lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3])", "~(lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[2])"),
    ("apply_atomic", "mgmt/mgmt_core.v", "mgmt",
     "wire config_move = config_finish;", "wire config_move = config_load;"),
    ("miso_late", "mgmt/mgmt_spi.v", "mgmt",
     "bit_count >= 6'd31 && bit_count < 6'd63", "bit_count >= 6'd32 && bit_count < 6'd63"),
    ("inject_stash_slot", "mgmt/mgmt_regs.v", "mgmt",
     "(!rb_wdata[0] && inject_value[12])", "(!rb_wdata[0] && inject_value[12] && inject_value[4])"),
    ("inject_reset_keeps_armed", "mgmt/mgmt_inject.v", "mgmt",
     "      if (state == ARMED)\n        state <= IDLE;\n      executed", "      executed"),
    ("inject_read_watch", "mgmt/mgmt_inject.v", "mgmt",
     "      end else if (watch && read_now)\n        watch <= 1'b0;\n", "      end\n"),
    ("lane_read_early", "mgmt/mgmt_regs.v", "mgmt",
     "              state <= LANE_READ;", "              begin rb_rdata <= lane_read_data; state <= ANSWER; end"),
]


def main():
    out = pathlib.Path(sys.argv[1])
    caught = missed = 0
    for name, path, target, before, after in FAULTS:
        copy = out / name
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        source = copy / "rtl" / path
        text = source.read_text()
        if text.count(before) != 1:
            print(f"{name}: line not found once, counted as missed")
            missed += 1
            continue
        source.write_text(text.replace(before, after))
        run = subprocess.run(["make", "-C", str(HERE), "--no-print-directory", target,
                              f"RTL={copy / 'rtl'}", f"OUT={copy}"],
                             capture_output=True, text=True)
        log = run.stdout + run.stderr
        (copy / "run.log").write_text(log)
        counts = re.findall(r"(\d+) passed, (\d+) failed", log)
        if run.returncode != 0 or any(int(bad) for _, bad in counts):
            print(f"{name}: caught")
            caught += 1
        else:
            print(f"{name}: not caught")
            missed += 1
    print(f"mutants: {caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
