#!/usr/bin/env bash
# Event simulation entry point
#
# Usage: tools/simulate.sh --top TOP [--threads N] [--seed N] [--gates] [--lib FILE]... [--] SOURCE... [+PLUSARG]...
#
# Runs in four states and exits non-zero on $error, a failed assertion or a build error.
# --gates turns off specify blocks and selects the cells' functional models, for netlists.
# --lib names a library file whose modules are never tops (cell and macro models).

set -u

top=""
threads=1
seed=1
arguments=()

while [ $# -gt 0 ]; do
  case $1 in
    --top)
      top=$2
      shift 2
      ;;
    --threads)
      threads=$2
      shift 2
      ;;
    --seed)
      seed=$2
      shift 2
      ;;
    --gates)
      arguments+=(-nospecify +define+FUNCTIONAL)
      shift
      ;;
    --lib)
      arguments+=(-v "$2")
      shift 2
      ;;
    --)
      shift
      arguments+=("$@")
      break
      ;;
    *)
      arguments+=("$1")
      shift
      ;;
  esac
done

if [ -z "$top" ]; then
  echo "simulate.sh: no --top given" >&2
  exit 2
fi

exec poppy sim --top "$top" --threads "$threads" --seed "$seed" "${arguments[@]}"
