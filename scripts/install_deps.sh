#!/usr/bin/env bash
# Install the Debian packages that the checks use
set -euo pipefail

packages=()
for tool in make python3 sha256sum; do
  command -v "$tool" >/dev/null || packages+=("$tool")
done
[ ${#packages[@]} -eq 0 ] && { echo "install: every package is present"; exit 0; }

echo "install: ${packages[*]}"
apt-get update -q
apt-get install -y -q make python3 coreutils
