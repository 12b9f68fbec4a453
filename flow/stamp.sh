#!/bin/sh
set -e
file=$1
mkdir -p "$(dirname "$file")"
cat > "$file.new"

# the stamp only gets a new date when the content of the inputs has changed
if cmp -s "$file.new" "$file"; then
  rm -f "$file.new"
else
  mv "$file.new" "$file"
fi
