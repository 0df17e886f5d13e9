BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
export BUILD THREADS TIME_LIMIT

RUN = sh $(CURDIR)/run_model.sh

COLLIDE = WINDOW=4 STAGING_COUNT=3 LINK_MODE=LINK_RELIABLE WITH_LINK_FAULTS=0 WITH_LOSS=0 WITH_REALIGN=0 WITH_RESET=0
LINK = WINDOW=3 STAGING_COUNT=2 LINK_MODE=LINK_RELIABLE WITH_LINK_FAULTS=1 WITH_LOSS=1 WITH_REALIGN=0 WITH_RESET=0
HOLD = WINDOW=3 STAGING_COUNT=2 LINK_MODE=LINK_RELIABLE WITH_LINK_FAULTS=1 WITH_LOSS=0 WITH_REALIGN=1 WITH_RESET=0
RESET = WINDOW=3 STAGING_COUNT=2 LINK_MODE=LINK_RELIABLE WITH_LINK_FAULTS=1 WITH_LOSS=1 WITH_REALIGN=0 WITH_RESET=1
FAILING = WINDOW=3 STAGING_COUNT=2 LINK_MODE=LINK_FAILING WITH_LINK_FAULTS=0 WITH_LOSS=0 WITH_REALIGN=1 WITH_RESET=0

MODELS = message-collide message-link message-hold message-reset message-failing pipeline
FAULTS = message-fault-1 message-fault-2 message-fault-3 message-fault-4 message-fault-5 \
         message-fault-6 message-fault-7 pipeline-fault-1 pipeline-fault-2 pipeline-fault-3

.PHONY: all models faults rumur clean $(MODELS) $(FAULTS)

all: models faults

models: $(MODELS)

faults: $(FAULTS)

rumur:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v cc > /dev/null || { apt-get update -qq && apt-get install -y -qq gcc; }

# the checked runs

message-collide: rumur
	@$(RUN) message $@ $(COLLIDE)

message-link: rumur
	@$(RUN) message $@ $(LINK)

message-hold: rumur
	@$(RUN) message $@ $(HOLD)

message-reset: rumur
	@$(RUN) message $@ $(RESET)

message-failing: rumur
	@$(RUN) message $@ $(FAILING)

pipeline: rumur
	@$(RUN) pipeline $@

# each fault variant puts back one failing case and must be caught

message-fault-1: rumur
	@$(RUN) message $@ $(COLLIDE) FAULT=1 --expect "staging slot freed twice"

message-fault-2: rumur
	@$(RUN) message $@ $(RESET) FAULT=2 --expect "result carries a stale response"

message-fault-3: rumur
	@$(RUN) message $@ $(FAILING) FAULT=3 --expect "deadlock"

message-fault-4: rumur
	@$(RUN) message $@ $(LINK) FAULT=4 --expect "result carries a stale response"

message-fault-5: rumur
	@$(RUN) message $@ $(COLLIDE) FAULT=5 --expect "decision applied to another packet"

message-fault-6: rumur
	@$(RUN) message $@ $(COLLIDE) FAULT=6 --expect "ordered queue overflows"

message-fault-7: rumur
	@$(RUN) message $@ $(FAILING) FAULT=7 --expect "deadlock"

pipeline-fault-1: rumur
	@$(RUN) pipeline $@ FAULT=1 --expect "a retired packet is still referenced\\|head can retire"

pipeline-fault-2: rumur
	@$(RUN) pipeline $@ FAULT=2 --expect "walk reads a node before its record is written"

pipeline-fault-3: rumur
	@$(RUN) pipeline $@ FAULT=3 --expect "confirmed packet reads a free staging slot\\|result carries another key's data"

clean:
	rm -rf $(BUILD)
