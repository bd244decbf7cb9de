# expect: set write meets a zero write on the write port
s/if PipelineEmpty() then/if !request.valid then/
