# ----------------------------------------------------------------------------
# recon_pipe.mk
# Pipeline Murphi model run
# ----------------------------------------------------------------------------

RECON_PIPE_BUILD := build/model/recon_pipe

.PHONY: model-recon

# The verifier exits non-zero on any error, and the log must also report none.
# A run past the five-minute limit fails.
model-recon:
	mkdir -p $(RECON_PIPE_BUILD)
	rumur --deadlock-detection off --threads 4 --output $(RECON_PIPE_BUILD)/recon_pipe.c model/murphi/recon_pipe.m
	cc -O2 -mcx16 -o $(RECON_PIPE_BUILD)/recon_pipe $(RECON_PIPE_BUILD)/recon_pipe.c -lpthread
	timeout 300 $(RECON_PIPE_BUILD)/recon_pipe > $(RECON_PIPE_BUILD)/recon_pipe.log 2>&1
	grep -A6 "^Status:" $(RECON_PIPE_BUILD)/recon_pipe.log
	grep -q "No error found" $(RECON_PIPE_BUILD)/recon_pipe.log
