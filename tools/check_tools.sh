#!/bin/sh
# Tools the flow needs on the machine

status=0
for command in signoff gatesyn laypnr eqcheck poppy openroad verilator; do
  if command -v "$command" > /dev/null; then
    echo "tools: $command found"
  else
    echo "tools: $command is not installed"
    status=1
  fi
done
exit $status
