#!/bin/bash
# Tool check

set -euo pipefail

# Report each tool's version, and fail on a missing one
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "tools: $tool is missing"
    exit 1
  fi
done
echo "tools: $(gatesyn --version | head -1)"
echo "tools: $(laypnr -version 2>&1 | head -1)"
echo "tools: $(poppy --version | head -1)"
echo "tools: $(eqcheck --version | head -1)"
