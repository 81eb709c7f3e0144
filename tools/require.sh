#!/usr/bin/env bash
# ============================================================================
# require.sh : fails unless every tool of the flow is installed
# ============================================================================
set -euo pipefail

for command in gatesyn laypnr eqcheck poppy openroad sta signoff; do
    command -v "$command" >/dev/null || { echo "$command is not installed"; exit 1; }
done
