#!/bin/bash
# Check the tool set and install missing Debian packages
set -euo pipefail

# Install the Debian packages that the scripts use
packages=()
command -v make >/dev/null || packages+=(make)
command -v rsync >/dev/null || packages+=(rsync)
command -v gzip >/dev/null || packages+=(gzip)
command -v z3 >/dev/null || packages+=(z3)
command -v patch >/dev/null || packages+=(patch)
if [ ${#packages[@]} -gt 0 ]; then
    echo "install: ${packages[*]}"
    apt-get update -q
    apt-get install -y -q "${packages[@]}"
fi

# Stop on a missing flow tool, which no package provides here
missing=0
for tool in signoff yosys openroad verilator iverilog sby klayout python3; do
    if command -v "$tool" >/dev/null; then
        echo "tool: $tool $(command -v "$tool")"
    else
        echo "tool: $tool missing"
        missing=1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    echo "tool: FLOW_HOME does not hold the ASAP7 platform"
    missing=1
fi
exit $missing
