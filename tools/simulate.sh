#!/bin/bash
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: simulate.sh FILE_LIST TOP SEED [OPTION...]" >&2
  exit 2
fi

# kit cells run without their specify blocks, and $error or a failed assertion ends with exit 1
exec poppy sim -nospecify -f "$1" --top "$2" --seed "$3" "${@:4}"
