#!/bin/sh
# Fails unless every tool that the checks call is on the path.
status=0
for tool in signoff verilator yosys openroad gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
