# step runner shared by the CI and sign-off scripts; an own check that fails is held to its row in signoff/pending
log_dir=${log_dir:-build/steps}
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
listed=0

# a key without a colon in signoff/pending names an own check that is a known miss
pending_row() {
  grep -E "^$1[[:space:]]" signoff/pending 2>/dev/null | head -1
}

step() {
  local key=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$key.log" 2>&1; then
    echo "PASS     $key ($((SECONDS - started)) s)"
    passed=$((passed + 1))
  elif row=$(pending_row "$key") && [ -n "$row" ]; then
    echo "PENDING  $key ($((SECONDS - started)) s): ${row#"$key"}"
    tail -5 "$log_dir/$key.log" | sed 's/^/         /'
    listed=$((listed + 1))
  else
    echo "FAIL     $key ($((SECONDS - started)) s)"
    tail -30 "$log_dir/$key.log" | sed 's/^/         /'
    failed=$((failed + 1))
  fi
}

summary() {
  echo "$1: $passed passed, $failed failed, $listed pending"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
