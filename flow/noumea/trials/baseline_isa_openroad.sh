#!/bin/bash
# OpenROAD as on an x86-64 machine without AVX2, FMA or AVX-512
# A trial, not part of the flow. glibc picks the variants of its maths
# functions (exp, log, pow and the rest) by the processor's features, and
# the variants may differ in the last bit. This runs a chip stage with those
# features masked (GLIBC_TUNABLES), so that a build here follows the code
# paths of a machine that lacks them. Run from the checkout, in a build
# folder of its own, with the synthesis netlist copied in unchanged:
#   mkdir -p build/noumea_isa && cp -p build/noumea/synth.v build/noumea/synth.sum build/noumea_isa/
#   make chip-final NOUMEA_BUILD=build/noumea_isa NOUMEA_CPUS=8-14 \
#     NOUMEA_OPENROAD=flow/noumea/trials/baseline_isa_openroad.sh
# The sign-off of such a build reads a copy of the chip's configuration with
# its build paths moved:
#   sed 's|build/noumea/|build/noumea_isa/|g' signoff/noumea.toml > build/noumea_isa.toml
#   signoff run build/noumea_isa.toml --only slack -j 6 --out build/signoff/isa_slack
# The stage's script is the last argument, as the flow passes it.
GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX512F exec taskset -c "${NOUMEA_CPUS:-8-14}" \
  openroad -no_init -exit "${@: -1}"
