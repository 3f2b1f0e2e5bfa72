#!/usr/bin/env bash
# Simulator runs of the project's own checks
set -euo pipefail
kind=$1
top=$2
shift 2

options=(--threads 4 --build-threads 4 --timescale 1ns/1ps --seed 1 --top "$top")
case $kind in
  rtl) ;;
  # The cell models' timing checks would fire on the zero-delay clock tree.
  gates) options+=(-nospecify) ;;
  *) echo "simulate.sh: unknown kind $kind" >&2; exit 2 ;;
esac

# Activity settings ahead of the sources, with the start in ps
while [[ $# -gt 0 && $1 == [a-z]*=* && ! -e $1 ]]; do
  case $1 in
    activity=*) options+=(--activity "${1#activity=}") ;;
    scope=*) options+=(--activity-scope "${1#scope=}") ;;
    from=*) options+=(--activity-from "${1#from=}") ;;
    *) echo "simulate.sh: unknown setting $1" >&2; exit 2 ;;
  esac
  shift
done

exec "${POPPY:-poppy}" sim "${options[@]}" "$@"
