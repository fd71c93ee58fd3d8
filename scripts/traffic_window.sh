#!/usr/bin/env bash
# Traffic window of the workload run on the RTL
#
# Builds the testbench with the RTL and the memory and cell models in Verilator with VCD
# tracing of the design's ports, runs one test at the design description's clock period and
# prints the first accepted header and the last rate taken (scripts/traffic_window.py).
#
# Usage: traffic_window.sh --work DIR [--test NAME]

set -euo pipefail
work=""
test=workload
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --test) test=$2; shift 2 ;;
    *) echo "traffic window: unknown argument $1" >&2; exit 2 ;;
  esac
done
[ -n "$work" ] || { echo "traffic window: usage: traffic_window.sh --work DIR [--test NAME]" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
command -v verilator >/dev/null || { echo "traffic window: verilator not found" >&2; exit 1; }

period=$(python3 -c "import json,sys; c=[c for c in json.load(open('$root/design.json'))['clocks'] if c['port']=='clk']; print(c[0]['period_ns'])")
rm -rf "$work"
mkdir -p "$work"
cat > "$work/dump.sv" <<DUMP
module traffic_window_dump;
  initial begin
    \$dumpfile("$work/run.vcd");
    \$dumpvars(1, bewick_cre_tb.dut);
  end
endmodule
bind bewick_cre_tb traffic_window_dump u_traffic_window_dump();
DUMP
rtl=$(printf '%s ' "$root/rtl/cre_pkg.sv"; ls "$root"/rtl/*.sv | grep -v '/cre_pkg.sv$' | tr '\n' ' ')
verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --top-module bewick_cre_tb -o bench \
  -I"$root/tb" -I"$root/rtl" -I"$root" "$root"/models/*.v $rtl "$root/tb/bewick_cre_tb_pkg.sv" \
  "$root/tb/bewick_cre_tb.sv" "$work/dump.sv" -j 4 > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "traffic window: the bench did not build" >&2; exit 1; }
(cd "$root" && "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=$period) > "$work/run.log" 2>&1 || true
grep -q "BENCH PASS" "$work/run.log" || { tail -5 "$work/run.log"; echo "traffic window: the $test run did not pass" >&2; exit 1; }
echo "traffic window: $test run at $period ns"
python3 "$root/scripts/traffic_window.py" "$work/run.vcd"
