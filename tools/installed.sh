#!/usr/bin/env bash
# Tools on the path

# Check the tools
# The team's four tools and the open tools that the flow and sign-off run.
missing=()
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad klayout; do
  if command -v $tool > /dev/null; then
    echo "tools: $tool at $(command -v $tool)"
  else
    missing+=($tool)
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "tools: FAIL, not on PATH: ${missing[*]}"
  exit 1
fi
