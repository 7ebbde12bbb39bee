#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# pack_faults.sh    the reference's array packing on good and bad inputs
# ----------------------------------------------------------------------------
#
# Usage: tests/equivalence/pack_faults.sh   (from the repository root)
# Runs tools/pack_reference.py on a small reference in the form that the
# reference writer gives (one wire for each word, used whole), once as it
# is, which must pass with each word's slice in place, and once for each
# fault, which must fail: a wrong depth, a wrong width, a word used by a
# part-select, and a packed name that is taken already.

set -u

work=build/checks/pack_faults
rm -rf "$work"
mkdir -p "$work"

cat > "$work/ref.v" <<'VERILOG'
module top(clk, d, q);
  input clk;
  input [7:0] d;
  output [7:0] q;
  wire [3:0] \u_unit.words[0] ;
  wire [3:0] \u_unit.words[1] ;
  \$dff  #(.CLK_POLARITY(1'h1), .WIDTH(32'd4)) _1_ (.CLK(clk), .D(d[3:0]), .Q(\u_unit.words[0] ));
  \$dff  #(.CLK_POLARITY(1'h1), .WIDTH(32'd4)) _2_ (.CLK(clk), .D(d[7:4]), .Q(\u_unit.words[1] ));
  assign q = {\u_unit.words[1] , \u_unit.words[0] };
endmodule
VERILOG

status=0
expect() {
  local want=$1 name=$2 input=$3
  shift 3
  if python3 tools/pack_reference.py "$input" "$work/$name.v" "$@" > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "SEEN     $name: $want ($(head -1 "$work/$name.log"))"
  else
    echo "MISSED   $name: $got where $want was due ($(head -1 "$work/$name.log"))"
    status=1
  fi
}

expect pass good "$work/ref.v" u_unit.words:2x4
if ! grep -q 'wire \[7:0\] \\u_unit.words ;' "$work/good.v" \
   || ! grep -q '\.Q(\\u_unit.words \[7:4\] )' "$work/good.v" \
   || ! grep -q 'assign q = {\\u_unit.words \[7:4\] , \\u_unit.words \[3:0\] };' "$work/good.v"; then
  echo "MISSED   good: the packed wire or a word's slice is not in place"
  status=1
fi
expect fail depth "$work/ref.v" u_unit.words:3x4
expect fail width "$work/ref.v" u_unit.words:2x8
sed 's/assign q = {\\u_unit.words\[1\] , \\u_unit.words\[0\] };/assign q = {\\u_unit.words[1] [3:0], \\u_unit.words[0] };/' \
  "$work/ref.v" > "$work/select.in.v"
expect fail select "$work/select.in.v" u_unit.words:2x4
expect fail taken "$work/good.v" u_unit.words:2x4

if [ $status -eq 0 ]; then echo "PACK FAULTS PASS"; else echo "PACK FAULTS FAIL"; fi
exit $status
