#!/usr/bin/env bash
# Install the Debian packages that the checks and scripts use
set -euo pipefail

# command and the package that gives it
needed=(make:make python3:python3 sha256sum:coreutils jq:jq)
packages=()
for pair in "${needed[@]}"; do
  command -v "${pair%%:*}" >/dev/null || packages+=("${pair#*:}")
done
if [ ${#packages[@]} -eq 0 ]; then
  echo "install: every package is present"
  exit 0
fi

echo "install: ${packages[*]}"
apt-get update -q
apt-get install -y -q "${packages[@]}"
