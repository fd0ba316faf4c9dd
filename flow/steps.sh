# Sourced by flow/test.sh and flow/signoff.sh. Every step runs even after one
# fails, so a run shows all that broke.
passed=0
failed=0

step() {
  echo "== $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "== failed: $*"
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  test $failed -eq 0
}
