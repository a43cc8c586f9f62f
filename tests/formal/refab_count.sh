#!/usr/bin/env bash
# Proof that a REFab issues only while the refresh count is zero, so that the
# running count that the refresh load is compared with is always 0 then.
# This shows mutant 24 of the sign-off draw (bit 8 of the T_RFCAB load stuck
# at 1 in the compare of after_long in cmd_gen) to be equivalent.
# usage: tests/formal/refab_count.sh OUT [SED]
#   OUT  work folder, emptied first
#   SED  optional sed script applied to rtl/cmd_gen.v first (a bad input)
# Exit 0 when the property is proven, 1 when the solver finds it false (a
# counterexample in the base case), 2 for anything else (an undecided proof,
# a tool or file error), so that only a proof passes.
set -u
out=$1
edit=${2:-}
rtl=rtl

rm -rf "$out"
mkdir -p "$out" || exit 2
if [ -n "$edit" ]; then
    sed -f "$edit" "$rtl/cmd_gen.v" > "$out/cmd_gen_edit.v" || exit 2
    if cmp -s "$rtl/cmd_gen.v" "$out/cmd_gen_edit.v"; then
        echo "refab_count: $edit changes nothing in $rtl/cmd_gen.v"
        exit 2
    fi
    source_file=$out/cmd_gen_edit.v
else
    source_file=$rtl/cmd_gen.v
fi

# The property goes into a copy of the module, before its endmodule. From
# the second cycle on, a REFab never issues with the count running.
python3 - "$source_file" "$out/cmd_gen_prop.v" <<'PY' || exit 2
import sys
text = open(sys.argv[1]).read()
if text.count("endmodule") != 1:
    sys.exit("refab_count: expected one endmodule in cmd_gen")
prop = """
  // property of the proof, not part of the design
  reg f_past = 1'b0;
  always @(posedge clk) f_past <= 1'b1;
  always @(*) if (f_past && issue_refab) assert (rfc_count == 10'd0);
"""
at = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:at] + prop + text[at:])
PY

# The clock gates are modelled as always open, which touches no register of
# the property: rfc_count and rfc_zero are clocked by clk itself.
cat > "$out/clock_gate_open.v" <<'V'
module clock_gate (input clk, input enable, input test_enable, input reset_n, output gated_clk);
  assign gated_clk = clk;
endmodule
V

cat > "$out/refab.sby" <<SBY
[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_verilog -sv -formal cmd_gen_prop.v bank_timer.v mem_map.v clock_gate_open.v
prep -flatten -top cmd_gen

[files]
cmd_gen_prop.v
$PWD/$rtl/bank_timer.v
$PWD/$rtl/mem_map.v
clock_gate_open.v
SBY

(cd "$out" && timeout 600 sby -f refab.sby) > "$out/sby.log" 2>&1
tail -4 "$out/sby.log"
if grep -q 'DONE (PASS, rc=0)' "$out/sby.log"; then
    echo "refab_count: PASS, proven by k-induction"
    exit 0
elif grep -q 'returned FAIL for basecase' "$out/sby.log"; then
    echo "refab_count: FAIL, the assertion is false"
    exit 1
fi
echo "refab_count: ERROR, no proof (see $out/sby.log)"
exit 2
