#!/usr/bin/env bash
# the second simulator for scripts/run_bench.sh: TOP FILELIST WORKDIR then plusargs
top=$1
filelist=$2
workdir=$3
shift 3
mkdir -p "$workdir"
exec poppy sim -f "$filelist" --top "$top" --cache "$workdir/cache" "$@"
