include flow/common/orfs.mk
include mk/bank.mk
include mk/top.mk
include mk/checks.mk
