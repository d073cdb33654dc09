#!/usr/bin/env bash
# the tools that the flow and the checks call, all installed with the machine
for tool in gatesyn laypnr eqcheck poppy signoff openroad verilator klayout; do
    command -v "$tool" > /dev/null || { echo "tools: $tool is not installed"; exit 1; }
done
