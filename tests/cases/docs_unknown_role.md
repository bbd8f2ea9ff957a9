# Dillon-DBF

Ports are specified in {doc}`interface`.
