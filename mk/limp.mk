LIMP_BUILD    := $(BUILD)/limp
LIMP_PICTURES := tests/cases/limp/pictures.txt
LIMP_LIB_SRC  := model/codec.cpp model/image.cpp model/limp.cpp
LIMP_HEADERS  := model/codec.h model/codec_params.h model/image.h model/limp.h

$(LIMP_BUILD)/limp_stream: $(LIMP_LIB_SRC) model/limp_stream.cpp $(LIMP_HEADERS)
	@mkdir -p $(LIMP_BUILD)
	$(CXX) $(CXXFLAGS) -Imodel -o $@ $(LIMP_LIB_SRC) model/limp_stream.cpp

$(LIMP_BUILD)/test_limp: $(LIMP_LIB_SRC) model/bridge.cpp model/test_limp.cpp $(LIMP_HEADERS) model/bridge.h
	@mkdir -p $(LIMP_BUILD)
	$(CXX) $(CXXFLAGS) -Imodel -o $@ $(LIMP_LIB_SRC) model/bridge.cpp model/test_limp.cpp

$(LIMP_BUILD)/limp_pictures: tests/cases/limp/limp_pictures.cpp
	@mkdir -p $(LIMP_BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $<

.PHONY: limp-pictures limp-streams unit-limp

limp-pictures: $(LIMP_BUILD)/limp_pictures $(LIMP_PICTURES)
	@mkdir -p $(LIMP_BUILD)/run
	$(LIMP_BUILD)/limp_pictures --list $(LIMP_PICTURES) $(LIMP_BUILD)/run

# both limp indices of every picture, with the host command's report beside each stream
limp-streams: limp-pictures $(LIMP_BUILD)/limp_stream
	grep -v '^#' $(LIMP_PICTURES) | while read name kind panel raster seed crc; do \
	    for index in 0 1; do \
	        $(LIMP_BUILD)/limp_stream --raster $$raster $$panel $$index $(LIMP_BUILD)/run/$$name.ppm \
	            $(LIMP_BUILD)/run/$$name-$$index.bin > $(LIMP_BUILD)/run/$$name-$$index.txt || exit 1; \
	    done; \
	done

# the check must also reject a stream with one flipped bit and a stream of the other index
unit-limp: limp-streams $(LIMP_BUILD)/test_limp
	timeout 60 $(LIMP_BUILD)/test_limp $(LIMP_PICTURES) $(LIMP_BUILD)/run | tee $(LIMP_BUILD)/test_limp.log
	grep -q "^test_limp: 16 streams, 0 failures" $(LIMP_BUILD)/test_limp.log
	python3 -c "import sys; d = bytearray(open(sys.argv[1], 'rb').read()); d[len(d) // 2 + 101] ^= 0x10; \
	    open(sys.argv[2], 'wb').write(d)" $(LIMP_BUILD)/run/warning-cluster-0.bin $(LIMP_BUILD)/run/flipped.bin
	timeout 60 $(LIMP_BUILD)/test_limp --expect stream-crc cluster full 0 $(LIMP_BUILD)/run/warning-cluster.ppm \
	    $(LIMP_BUILD)/run/flipped.bin $(LIMP_BUILD)/run/warning-cluster-0.txt
	timeout 60 $(LIMP_BUILD)/test_limp --expect line-crc cluster full 0 $(LIMP_BUILD)/run/warning-cluster.ppm \
	    $(LIMP_BUILD)/run/flipped.bin $(LIMP_BUILD)/run/warning-cluster-0.txt
	timeout 60 $(LIMP_BUILD)/test_limp --expect line-crc hud full 0 $(LIMP_BUILD)/run/warning-hud.ppm \
	    $(LIMP_BUILD)/run/warning-hud-1.bin $(LIMP_BUILD)/run/warning-hud-1.txt
UNIT_TESTS += unit-limp
