#!/usr/bin/env bash
# Installs those of the named Debian packages that are missing, as root or
# through sudo without a password, and checks that each is then installed.
# Fails, naming the packages, where it cannot install them.
set -u
missing=()
for package in "$@"; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -eq 0 ]; then
  echo "packages: $* installed"
  exit 0
fi
command -v apt-get >/dev/null || { echo "packages: no apt-get to install ${missing[*]}" >&2; exit 1; }
if [ "$(id -u)" -eq 0 ]; then
  as_root=()
elif command -v sudo >/dev/null && sudo -n true 2>/dev/null; then
  as_root=(sudo -n)
else
  echo "packages: ${missing[*]} missing; install as root: apt-get install ${missing[*]}" >&2
  exit 1
fi
echo "packages: installing ${missing[*]}"
export DEBIAN_FRONTEND=noninteractive
# the package lists may be stale or absent on a new machine: update them once on a failure
"${as_root[@]}" apt-get install -y --no-install-recommends "${missing[@]}" \
  || { "${as_root[@]}" apt-get update && "${as_root[@]}" apt-get install -y --no-install-recommends "${missing[@]}"; } \
  || { echo "packages: apt-get could not install ${missing[*]}" >&2; exit 1; }
for package in "${missing[@]}"; do
  dpkg -s "$package" >/dev/null 2>&1 || { echo "packages: $package is still not installed" >&2; exit 1; }
done
echo "packages: installed ${missing[*]}"
