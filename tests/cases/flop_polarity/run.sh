#!/bin/sh
# Flop polarity case: the three-register design through the block's own
# synthesis (flow/synth.tcl), linked and judged by sign-off's rtl check alone.
#   a  rising-edge flops mapped as release v1.0 did, the inversion on D
#   b  mapped as flow/flops.v does now, the inversion on QN
#   c  b with r1_reg given the data input of r0_reg, a deliberate fault
# Each verdict goes to build/flop_polarity/<variant>/verdict.txt, and
# the run stops with an error if a, b or c does not read as expected:
# a and c fail, b passes.
set -u
case_dir=tests/cases/flop_polarity
root=build/flop_polarity
rm -rf $root
status=0

synthesize() {  # variant flop-map
  make libs BUILD_DIR=$root/$1 > /dev/null || exit 1
  BUILD_DIR=$root/$1 SYNTH_TOP=flop_polarity FLOP_MAP=$2 RTL_FILES=$case_dir/flop_polarity.sv \
    yosys -q -l $root/$1/synth.log -c flow/synth.tcl || exit 1
}

link() {  # variant
  BUILD_DIR=$root/$1 NETLIST=$root/$1/synth/flop_polarity.v DATABASE=$root/$1/flop_polarity.odb \
    openroad -no_init -no_splash -exit $case_dir/link.tcl > $root/$1/link.log 2>&1 || exit 1
}

judge() {  # variant expected-verdict
  signoff run $case_dir/flop_polarity.toml -D variant=$1 --only rtl -j 1 --out $root/$1/signoff \
    > $root/$1/signoff.log 2>&1
  check_status=$?
  verdict=$(grep -E "^SIGNOFF|rtl|^ *fail " $root/$1/signoff.log | tail -n 20)
  printf '%s\n' "$verdict" > $root/$1/verdict.txt
  echo "== variant $1 (signoff exit $check_status)"
  cat $root/$1/verdict.txt
  if [ "$2" = pass ] && [ $check_status != 0 -o -z "$(grep '^SIGNOFF PARTIAL' $root/$1/signoff.log)" ]; then
    echo "variant $1: expected rtl to pass"; status=1
  fi
  if [ "$2" = fail ] && [ $check_status = 0 ]; then
    echo "variant $1: expected rtl to fail"; status=1
  fi
}

synthesize a $case_dir/flops_on_d.v
link a
synthesize b flow/flops.v
link b
mkdir -p $root/c/synth
python3 scripts/fixtures/swap_flop_input.py $root/b/synth/flop_polarity.v $root/c/synth/flop_polarity.v \
  --flop r1_reg --source r0_reg || exit 1
mkdir -p $root/c/lib && cp $root/b/lib/* $root/c/lib/
link c

judge a fail
judge b pass
judge c fail
exit $status
