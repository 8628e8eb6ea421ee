#!/bin/bash
# model of a harness: model.sh OUT TOP DEFINES FILES...
out=$1; top=$2; defines=$3; shift 3
MODEL_FILES="$*" MODEL_TOP=$top MODEL_OUT=$out.il MODEL_DEFINES="$defines" TMPDIR=/tmp yosys -q -l $out.model.log -y "$(dirname "$0")/build_model.py"
test -s $out.il
