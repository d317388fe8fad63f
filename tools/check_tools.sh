#!/usr/bin/env bash
# Installed tools that the flow, the checks and sign-off call
set -euo pipefail

missing=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad klayout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
