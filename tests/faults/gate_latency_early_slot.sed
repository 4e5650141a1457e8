# Deliberate test bug: lane 2 takes the bins of slot 0 from lane 1's west stream, a cycle ahead of lane 1's station, while its valid still comes through that station.
/\.stream_west_i(.*\\lane_stream_east\[335\] /{
  s/\\lane_stream_east\[228\] /\\lane_stream_east[376] /
  s/\\lane_stream_east\[229\] /\\lane_stream_east[377] /
  s/\\lane_stream_east\[230\] /\\lane_stream_east[378] /
  s/\\lane_stream_east\[231\] /\\lane_stream_east[379] /
  s/\\lane_stream_east\[232\] /\\lane_stream_east[380] /
  s/\\lane_stream_east\[233\] /\\lane_stream_east[381] /
  s/\\lane_stream_east\[234\] /\\lane_stream_east[382] /
  s/\\lane_stream_east\[235\] /\\lane_stream_east[383] /
  s/\\lane_stream_east\[236\] /\\lane_stream_east[384] /
  s/\\lane_stream_east\[237\] /\\lane_stream_east[385] /
  s/\\lane_stream_east\[238\] /\\lane_stream_east[386] /
  s/\\lane_stream_east\[239\] /\\lane_stream_east[387] /
  s/\\lane_stream_east\[240\] /\\lane_stream_east[388] /
  s/\\lane_stream_east\[241\] /\\lane_stream_east[389] /
  s/\\lane_stream_east\[242\] /\\lane_stream_east[390] /
  s/\\lane_stream_east\[243\] /\\lane_stream_east[391] /
  s/\\lane_stream_east\[244\] /\\lane_stream_east[392] /
  s/\\lane_stream_east\[245\] /\\lane_stream_east[393] /
  s/\\lane_stream_east\[246\] /\\lane_stream_east[394] /
  s/\\lane_stream_east\[247\] /\\lane_stream_east[395] /
  s/\\lane_stream_east\[248\] /\\lane_stream_east[396] /
  s/\\lane_stream_east\[249\] /\\lane_stream_east[397] /
  s/\\lane_stream_east\[250\] /\\lane_stream_east[398] /
  s/\\lane_stream_east\[251\] /\\lane_stream_east[399] /
  s/\\lane_stream_east\[252\] /\\lane_stream_east[400] /
  s/\\lane_stream_east\[253\] /\\lane_stream_east[401] /
  s/\\lane_stream_east\[254\] /\\lane_stream_east[402] /
  s/\\lane_stream_east\[255\] /\\lane_stream_east[403] /
  s/\\lane_stream_east\[256\] /\\lane_stream_east[404] /
  s/\\lane_stream_east\[257\] /\\lane_stream_east[405] /
  s/\\lane_stream_east\[258\] /\\lane_stream_east[406] /
  s/\\lane_stream_east\[259\] /\\lane_stream_east[407] /
}
