#!/bin/sh
# Runs a fault's build, which overwrites built files in place

# In a working tree whose build/ links to a shared build, a fault build would
# damage that build. Signoff plants each fault in a copy with a build folder
# of its own.
here=$(pwd -P)
build=$(realpath build)
case $build in
  "$here"/*) exec "$@" ;;
esac
echo "in_copy.sh: build/ is $build, outside $here, so this fault build runs only in a copy of the project" >&2
exit 1
