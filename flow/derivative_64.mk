# 64-BUCKET DERIVATIVE
# The 800 MHz design with 64 buckets a bank (16 sets) on the 64x64 ray macro, in build folders of its own. Its
# sources are a patched copy (derivative/derivative.mk), so the 128-bucket RTL stays as it is.
VARIANT_SUFFIX := _64
VARIANT_RELEASE := 3.2
BANK_CONFIG := flow/rqs_bank/derivative_64.mk
TOP_CONFIG := flow/rqs_sorter/derivative_64.mk
RAY_MACRO := fakeregfile_64x64
SOURCES := build/derivative_64/src/
include derivative/derivative.mk
TOP_BUMPS_TOML := signoff/rqs_sorter_64.toml
