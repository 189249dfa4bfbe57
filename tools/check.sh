#!/usr/bin/env bash
# Check that the flow's tools are installed
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" >/dev/null; then
    echo "tools: $tool $("$tool" --version 2>/dev/null | head -n 1)"
  else
    echo "tools: $tool is missing"
    status=1
  fi
done
exit $status
