c65ea73e9c0a99ab01b090f884f38126577973f6828cb6e03b6c0c89165dc976  build/r11/flow/final/beam_decoder.def
91772d8048d9bd15885b3a06a8c341d49e4fdd09d91a9b53e6d4ea08a162a6f1  build/r11/flow/final/beam_decoder.v
