#!/usr/bin/env bash
# ------------------------------------------------------------------
# install_tools.sh
# Install or verify the tools the checks need
# ------------------------------------------------------------------
set -euo pipefail

# Debian packages
packages=()
command -v make   >/dev/null || packages+=(make)
command -v gzip   >/dev/null || packages+=(gzip)
command -v git    >/dev/null || packages+=(git)
command -v python3 >/dev/null || packages+=(python3)
python3 -c "import numpy" 2>/dev/null || packages+=(python3-numpy)
if [ ${#packages[@]} -gt 0 ]; then
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -qq
  apt-get install -y -qq "${packages[@]}"
fi
python3 -c "import numpy" 2>/dev/null || python3 -m pip install --quiet numpy

# Machine tools, which no registry serves
missing=0
for tool in yosys openroad sta verilator iverilog signoff; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "missing ASAP7 platform under FLOW_HOME"
  missing=1
fi
exit $missing
