#!/bin/bash
set -euo pipefail
if [ $# -lt 5 ]; then
  echo "usage: activity.sh FILE_LIST TOP SEED SAIF SCOPE [PLUSARG...]" >&2
  exit 2
fi

# SCOPE is an instance path with levels divided by dots, and the SAIF names its nets only
exec poppy sim -nospecify -f "$1" --top "$2" --seed "$3" --threads 4 \
  --activity "$4" --activity-scope "$5" "${@:6}"
