#!/usr/bin/env bash
# Tools that the flow, the equivalence check and the simulations call by name.
status=0
for command in gatesyn laypnr eqcheck poppy; do
  if ! command -v "$command" >/dev/null; then
    echo "missing tool: $command is not on PATH"
    status=1
  fi
done
exit $status
