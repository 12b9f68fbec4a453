#!/bin/sh
set -e
file=$1
mkdir -p "$(dirname "$file")"

# makes that run side by side may stamp the same inputs, so each writes a file of its own
new=$(mktemp "$file.XXXXXX")
cat > "$new"

# the stamp only gets a new date when the content of the inputs has changed
if cmp -s "$new" "$file"; then
  rm -f "$new"
else
  mv "$new" "$file"
fi
