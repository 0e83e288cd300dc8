# Reference model library and its unit tests

ROOT ?= $(abspath ../..)
BUILD ?= $(ROOT)/build/refmodel
CXXFLAGS ?= -O2 -Wall -Wextra -Wshadow -Werror
STANDARD := -std=c++17

SOURCES := ref_crc.cpp ref_secded.cpp ref_frame.cpp ref_link.cpp ref_cnp.cpp ref_responder.cpp ref_faults.cpp ref_pool.cpp
TEST_SOURCES := $(wildcard tests/*.cpp)
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)
TEST_OBJECTS := $(TEST_SOURCES:tests/%.cpp=$(BUILD)/tests/%.o)
HEADERS := $(wildcard *.h) $(wildcard tests/*.h)

LIBRARY := $(BUILD)/librefmodel.a
TEST_BINARY := $(BUILD)/refmodel_tests

.PHONY: all lib test clean

all: $(LIBRARY) $(TEST_BINARY)

lib: $(LIBRARY)

$(BUILD)/%.o: %.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(STANDARD) $(CXXFLAGS) -c $< -o $@

$(BUILD)/tests/%.o: tests/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(STANDARD) $(CXXFLAGS) -I. -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(TEST_BINARY): $(TEST_OBJECTS) $(LIBRARY)
	$(CXX) $(STANDARD) $(CXXFLAGS) $(TEST_OBJECTS) $(LIBRARY) -o $@

# The tests read their fixtures and cases from the checkout
test: $(TEST_BINARY)
	$(TEST_BINARY) $(ROOT)/tests

clean:
	rm -rf $(BUILD)
