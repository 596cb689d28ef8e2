#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xprop.sh  Four-state simulation of the reset check
# ----------------------------------------------------------------------------
set -euo pipefail

files=$1
top=$2
seed=$3
limit=$4

timeout --signal=TERM "$limit" poppy sim -f "$files" --top "$top" --seed "$seed" --threads 4
