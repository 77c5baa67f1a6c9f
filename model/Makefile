BUILD := ../build/model
RUN := sh run_rumur.sh $(BUILD)
MESSAGE := l1c_message.m
PIPELINE := l1c_pipeline.m

STREAM := IDS=1 STORES=1 UNBOUNDED_STREAM=true
BANK := ISSUE_WAITS_FOR_RESPONSES=true MERGE_WHILE_FILLING=false FILL_AFTER_BEAT1=true \
  GAP_DENIALS=2 GAP_WINDOW=3 RETIRE_AFTER_VALID=false FORWARDS_BEFORE_BUFFER=false
BANK_BOUNDS := INSTALL_BOUND=39 FILL_BOUND=39

.NOTPARALLEL:
.PHONY: all model proofs mutants version
.PHONY: message pipeline pipeline-progress pipeline-stream pipeline-stream-progress
.PHONY: bank bank-progress bank-stream bank-stream-progress

all: model

model: version proofs mutants

version:
	@rumur --version

proofs: message pipeline pipeline-progress pipeline-stream pipeline-stream-progress \
  bank bank-progress bank-stream bank-stream-progress

message:
	@$(RUN) message $(MESSAGE) pass

pipeline:
	@$(RUN) pipeline $(PIPELINE) pass

pipeline-progress:
	@$(RUN) pipeline-progress $(PIPELINE) pass STORES=1 STREAM_LOADS=0 CHECK_PROGRESS=true

pipeline-stream:
	@$(RUN) pipeline-stream $(PIPELINE) pass $(STREAM) UNBOUNDED_STALLS=true BOUND_FILLS=true

pipeline-stream-progress:
	@$(RUN) pipeline-stream-progress $(PIPELINE) pass $(STREAM) STALLS=1 CHECK_PROGRESS=true

# the pipeline with the rules that the bank design takes where the model differs

bank:
	@$(RUN) bank $(PIPELINE) pass $(BANK)

bank-progress:
	@$(RUN) bank-progress $(PIPELINE) pass $(BANK) STORES=1 STREAM_LOADS=0 CHECK_PROGRESS=true

bank-stream:
	@$(RUN) bank-stream $(PIPELINE) pass $(BANK) $(STREAM) UNBOUNDED_STALLS=true BOUND_FILLS=true \
	  $(BANK_BOUNDS)

bank-stream-progress:
	@$(RUN) bank-stream-progress $(PIPELINE) pass $(BANK) $(STREAM) STALLS=1 CHECK_PROGRESS=true

# each mutant turns off one rule and must fail on the property that the rule protects
# the bound runs take one edge off each fill bound and must fail
mutants:
	@$(RUN) mutant-promote-read $(MESSAGE) \
	  "load merged into an unsent prefetch sees a later store" PROMOTE_READ=false
	@$(RUN) mutant-promote-in-order $(MESSAGE) \
	  "load returns the last store performed before it" PROMOTE_IN_ORDER=false
	@$(RUN) mutant-poison-on-store $(MESSAGE) \
	  "line installed with data older than a performed store" POISON_ON_STORE=false
	@$(RUN) mutant-wait-on-poison $(MESSAGE) \
	  "load returns the last store performed before it" WAIT_ON_POISON=false
	@$(RUN) mutant-prefetch-yields $(MESSAGE) \
	  "line installed with data older than a performed store" PREFETCH_YIELDS=false
	@$(RUN) mutant-prefetch-reserve $(MESSAGE) \
	  "prefetches leave a miss entry for demand" PREFETCH_RESERVE=1
	@$(RUN) mutant-merge-references $(MESSAGE) \
	  "one prefetch event per prefetched line" MERGE_REFERENCES=false
	@$(RUN) mutant-squash-younger $(PIPELINE) \
	  "requests of one port performed in acceptance order" SQUASH_YOUNGER=false
	@$(RUN) mutant-valid-after-tag $(PIPELINE) \
	  "a way is read for a hit only while its line is valid and not being filled" VALID_AFTER_TAG=false
	@$(RUN) mutant-store-cancels-install $(PIPELINE) \
	  "a valid way holds the last performed store" STORE_CANCELS_INSTALL=false
	@$(RUN) mutant-retire-after-valid $(PIPELINE) \
	  "every outstanding request is held exactly once" RETIRE_AFTER_VALID=false
	@$(RUN) mutant-hits-before-forwards $(PIPELINE) \
	  "hit or acknowledgement leaves at its fixed latency" HITS_BEFORE_FORWARDS=false
	@$(RUN) mutant-fill-yields $(PIPELINE) \
	  "data SRAM read and written at one edge" $(STREAM) FILL_YIELDS=false
	@$(RUN) mutant-gaps $(PIPELINE) \
	  "fill is installed within its bound" $(STREAM) BOUND_FILLS=true GAPS=false
	@$(RUN) mutant-forwards-before-buffer $(PIPELINE) \
	  "fill buffer is free within its bound" $(STREAM) UNBOUNDED_STALLS=true BOUND_FILLS=true \
	  FORWARDS_BEFORE_BUFFER=false
	@$(RUN) bound-install-minus-one $(PIPELINE) \
	  "fill is installed within its bound" $(STREAM) UNBOUNDED_STALLS=true BOUND_FILLS=true \
	  INSTALL_BOUND=23
	@$(RUN) bound-fill-minus-one $(PIPELINE) \
	  "fill buffer is free within its bound" $(STREAM) UNBOUNDED_STALLS=true BOUND_FILLS=true \
	  FILL_BOUND=25
	@$(RUN) bank-bound-install-minus-one $(PIPELINE) \
	  "fill is installed within its bound" $(BANK) $(STREAM) UNBOUNDED_STALLS=true \
	  BOUND_FILLS=true INSTALL_BOUND=38 FILL_BOUND=39
	@$(RUN) bank-bound-fill-minus-one $(PIPELINE) \
	  "fill buffer is free within its bound" $(BANK) $(STREAM) UNBOUNDED_STALLS=true \
	  BOUND_FILLS=true INSTALL_BOUND=39 FILL_BOUND=38
